set source [lindex $argv 0]
set target [lindex $argv 1]
set ports {}
set pins {}
foreach {option value} [lrange $argv 2 end] {
  switch -- $option {
    -port {lappend ports $value}
    -pin {lappend pins [split $value /]}
    default {
      puts stderr "cut_scan: unknown option $option"
      exit 1
    }
  }
}

set in [open $source r]
set text [read $in]
close $in

# TOP PORTS
# Only the first module is touched, and a flat netlist has exactly one. A dropped output stays as a
# wire, so the cells that drove it keep their load and the netlist still reads.
if {[llength $ports]} {
  if {![regexp -indices {module\s+[^\s(]+\s*\(([^)]*)\)\s*;} $text match list]} {
    puts stderr "cut_scan: no module header in $source"
    exit 1
  }
  set names {}
  foreach name [split [string range $text {*}$list] ,] {
    set name [string trim $name]
    if {$name ni $ports} {
      lappend names $name
    }
  }
  set head [string range $text 0 [expr {[lindex $list 0] - 1}]]
  set body [string range $text [expr {[lindex $list 1] + 1}] end]
  set text "$head[join $names ",\n    "]$body"
  foreach port $ports {
    set name [string map {[ \\[ ] \\]} $port]
    set count [regsub "\n(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$name\\s*;" $text "\n\\1wire\\2 $port;" text]
    if {$count != 1} {
      puts stderr "cut_scan: output $port declared $count times in $source"
      exit 1
    }
  }
}

# PINS OF BLACK BOXES
# The named pin of every instance of the cell is left unconnected, which takes it off the compared
# points. A connection is a name, a slice or a concatenation, none of which holds a parenthesis.
foreach pin $pins {
  lassign $pin cell name
  set starts [regexp -all -inline -indices "\n\\s*[string map {\\ \\\\} $cell]\\s+\[^\\s(\]+\\s*\\(" $text]
  if {![llength $starts]} {
    puts stderr "cut_scan: no instance of $cell in $source"
    exit 1
  }
  foreach start [lreverse $starts] {
    set first [lindex $start 1]
    set last [string first ");" $text $first]
    set instance [string range $text $first $last]
    if {[regsub "\\.$name\\s*\\(\[^()\]*\\)" $instance ".${name}()" instance] != 1} {
      puts stderr "cut_scan: pin $name not found once in an instance of $cell"
      exit 1
    }
    set text [string replace $text $first $last $instance]
  }
}

set out [open $target w]
puts -nonewline $out $text
close $out
