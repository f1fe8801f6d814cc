# Put the pin shape of busy on TopMetal1 in a copy of the LEF abstract
/^  PIN busy$/,/^  END busy$/s/^      LAYER TopMetal2 ;$/      LAYER TopMetal1 ;/
