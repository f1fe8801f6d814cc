# Drop the parasitics of net *7 from a copy of the SPEF
/^\*D_NET \*7 /,/^\*END$/d
