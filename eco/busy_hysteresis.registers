# Registers whose next state the ECO changes ('*' is the only wildcard)

# link busy flops, compared with the release mark while set
u_core.g_link[*].u_link_buffer.busy$*

# read result bits of BUSY_HYSTERESIS
u_core.u_config_regs.result[0]$*
u_core.u_config_regs.result[1]$*
u_core.u_config_regs.result[2]$*
u_core.u_config_regs.result[3]$*
u_core.u_config_regs.result[4]$*
u_core.u_config_regs.result[5]$*
u_core.u_config_regs.result[6]$*
u_core.u_config_regs.result[7]$*
u_core.u_config_regs.result[8]$*
u_core.u_config_regs.result[9]$*
u_core.u_config_regs.result[10]$*
