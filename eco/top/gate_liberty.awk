# Copy of a kit SEQ view for the top repair's timing gate (eco/top.mk): the
# condition "(ENA) + (!ENA * SE)" on a clock gate's CLK to GCLK fall arc is
# left out, and every other line is kept. The copy stops when a clock gate
# cell does not lose exactly one condition, or when the view has no clock
# gate.
/^[ \t]*cell[ \t]*\(/ {
  finish_cell()
  cell = $0; gate = ($0 ~ /ICG/); dropped = 0; cells++
}
/^[ \t]*pin[ \t]*\(/ { pin = $0 }
{
  if (gate && pin ~ /GCLK/ && previous ~ /timing_type[ \t]*:[ \t]*combinational_fall;/ &&
      $0 ~ /^[ \t]*when[ \t]*:[ \t]*"\(ENA\) \+ \(!ENA \* SE\)";/) {
    dropped++
    previous = $0
    next
  }
  print
  previous = $0
}
function finish_cell() {
  if (cell != "" && gate) {
    gates++
    if (dropped != 1) {
      printf "gate_liberty: %s lost %d conditions, not 1\n", cell, dropped > "/dev/stderr"
      failed = 1
    }
  }
}
END {
  finish_cell()
  if (gates == 0) {
    print "gate_liberty: no clock gate cell in " FILENAME > "/dev/stderr"
    failed = 1
  }
  exit failed
}
