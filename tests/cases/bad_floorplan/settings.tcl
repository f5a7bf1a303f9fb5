# Lane settings that break the targets: utilization, signal layers and chain length

set ::env(CORE_UTILIZATION) 0.75
set ::env(SIGNAL_LAYERS) Metal2-TopMetal1
set ::env(SCAN_MAX_LENGTH) 450
