# Pass or fail one item of a check

set failures 0
proc result {item passed detail} {
  if {$passed} {
    puts "check: PASS $item: $detail"
  } else {
    puts "check: FAIL $item: $detail"
    incr ::failures
  }
}
