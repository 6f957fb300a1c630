# The detailed router can stop with DRT-1231 (a pin without an access point) on a net
# that the stage did not touch, as in the first ECO round of the clean rebuild and in the
# reroute of release 1.2, both on reset nets. The nets of the pins it names lose their
# wires, and the route runs again, at most three times. Each attempt logs to
# REPORTS_DIR/STEM_N.log.
proc route_with_retry {stem args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set log $::env(REPORTS_DIR)/${stem}_$attempt.log
    if {![catch {tee -file $log [list detailed_route {*}$args]} message]} {
      return
    }
    if {$message ne "DRT-1231"} {
      error $message
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      error "$stem: DRT-1231 without a pin name in $log"
    }
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "$stem: instance of pin $pin is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "$stem: [$net getName] loses its wires, since $pin had no access point"
    }
  }
  error "$stem: detailed routing stopped on DRT-1231 three times"
}
