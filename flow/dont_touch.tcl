# Dont-touch marking of non-scan cells

# Mark or clear the registers that SCAN_DONT_TOUCH names. Only cells with
# a clock pin count, since tie cells take their names from their loads. A
# pattern that matches nothing is an error, since it would let a
# synchroniser into scan.
proc scan_mark_dont_touch {value} {
  set block [ord::get_db_block]
  foreach pattern $::env(SCAN_DONT_TOUCH) {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]
          && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        $inst setDoNotTouch $value
        incr matched
      }
    }
    if {$matched == 0} {
      utl::error FLW 901 "SCAN_DONT_TOUCH pattern '$pattern' matches no instance"
    }
    puts "dont_touch $value: $matched instances match '$pattern'"
  }
}
