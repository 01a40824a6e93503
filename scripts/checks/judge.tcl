set failures 0

proc judge {rule passed detail} {
  global failures
  if {$passed} {
    puts "pass $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}
