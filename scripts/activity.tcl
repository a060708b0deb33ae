# Activity from the simulator's SAIF

# Give every pin of a net the toggles and duty that the simulation wrote for the net
# The simulator's SAIF names nets, not cell pins, and read_saif matches only pins, so the file is read here. Pins
# annotated this way also hold for clock nets, where the timer would otherwise count every edge of the clock.
proc annotate {file_name period} {
  set file [open $file_name]
  set stack {}
  set duration 0
  set nets 0
  set missing 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION ([0-9]+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend stack $name
      continue
    }
    if {$line eq "(NET"} {
      lappend stack NET
      continue
    }
    if {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} $line -> \
            net low high unknown toggles]} {
      continue
    }

    # Take the nets of the engine and of each partition; an SRAM's own port nets repeat its parent's
    set scopes [lrange $stack 2 end-1]
    if {[llength $scopes] > 1 || ([llength $scopes] == 1 && ![string match u_partition_* [lindex $scopes 0]])} {
      continue
    }
    set path [join [concat $scopes [list [string map {{\.} .} $net]]] /]
    set object [get_nets -quiet $path]
    if {$object eq ""} {
      incr missing
      continue
    }
    incr nets
    set pins [get_pins -quiet -of_objects $object -filter "is_hierarchical == false"]
    if {$pins eq "" || $duration == 0} {
      continue
    }
    set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.0}]
    set activity [expr {double($toggles) * $period / $duration}]
    set_power_activity -pins $pins -activity $activity -clock clk -duty $duty
    set port [get_ports -quiet $path]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -activity $activity -clock clk -duty $duty
    }
  }
  close $file
  return [list $nets $missing $duration]
}
