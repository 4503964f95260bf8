foreach lib $slow_libs {
  read_liberty $lib
}
