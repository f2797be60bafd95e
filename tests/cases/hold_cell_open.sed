# The first hold cell in the netlist loses its output net.
/^ *[A-Za-z0-9_]\+ \+\(\\[^ ]*\/\)\?hold[0-9]\+ \+(/ {
  x
  /^done$/ {
    x
    b
  }
  s/.*/done/
  x
  :output
  /\.Y(/ ! {
    n
    b output
  }
  s/\.Y([^)]*)/.Y()/
}
