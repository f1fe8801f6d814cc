# Shrink the macro of a copy of the LEF abstract by one track pitch
s/^\(  SIZE \)3114\.72 BY 3114\.72 ;/\13114.24 BY 3114.72 ;/
