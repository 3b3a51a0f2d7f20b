foreach lib $env(FLOW_LIBS) {
    read_liberty $lib
}
