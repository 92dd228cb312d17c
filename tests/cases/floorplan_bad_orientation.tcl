# expect: settings.orientation
# Ring 2 turned with its pins away from channel A
set ring_plan {
  0  west  0  R0
  1  east  0  R0
  2  west  1  R0
  3  east  1  MX
  4  west  2  R0
  5  east  2  R0
  6  west  3  MX
  7  east  3  MX
}
