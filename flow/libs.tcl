# Timing views at the slow corner

foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
