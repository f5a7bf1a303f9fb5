# Timing views of the cells, SRAMs and lanes at the stage's corner

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
