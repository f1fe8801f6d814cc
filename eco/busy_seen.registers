# Registers whose next state the ECO changes ('*' is the only wildcard)

# read result bits of busy_seen in STATUS
u_core.u_config_regs.result[24]$*
u_core.u_config_regs.result[25]$*
u_core.u_config_regs.result[26]$*
u_core.u_config_regs.result[27]$*
u_core.u_config_regs.result[28]$*
u_core.u_config_regs.result[29]$*

# the new flops
u_core.u_config_regs.busy_seen[*
