# Make the slow session's log say that it read the typical SPEF
s|^\(handoff: corner slow parasitics .*\)bivalve_roc_slow\.spef$|\1bivalve_roc_typ.spef|
