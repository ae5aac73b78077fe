# Netlist reading

# Split netlists into module bodies by name
proc read_modules {paths} {
  set modules {}
  foreach path $paths {
    set file [open $path]
    set content [read $file]
    close $file
    foreach {match name} [regexp -all -inline {(?n)^module (\S+?)\s*\(} $content] {
      set first [string first $match $content]
      set last [string first "\nendmodule" $content $first]
      dict set modules $name [string range $content $first $last]
    }
  }
  return $modules
}

# List the ports of a module body
proc module_ports {body} {
  set ports {}
  foreach line [split $body "\n"] {
    if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction msb lsb name]} {
      set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
      lappend ports [list $direction $name $width]
    }
  }
  return $ports
}
