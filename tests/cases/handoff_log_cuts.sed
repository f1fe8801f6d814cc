# Drop the via resistance lines from the slow session's log, as if the
# extraction had kept the flow's estimate values
/^handoff: cut layer Via[0-9] /d
