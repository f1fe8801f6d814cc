set "::so::activity(u_drive_a.X)" {1e+07 0.5}
set "::so::activity(u_load.A)" {1e+07 0.5}
set "::so::activity(u_load.B)" {2e+07 0.5}
