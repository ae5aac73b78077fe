# BIST testbench instance

if {[llength $argv] < 3} {
  puts stderr "usage: tclsh instance.tcl OUTPUT FAULTS NETLIST..."
  exit 1
}
lassign $argv output faults
set netlists [lrange $argv 2 end]
set level pitaya_erl
source [file join [file dirname [info script]] .. netlist.tcl]

# Read the netlists
set modules [read_modules $netlists]
if {![dict exists $modules $level]} {
  puts stderr "instance: module $level not found in [join $netlists {, }]"
  exit 1
}
set ports [module_ports [dict get $modules $level]]
puts "instance: $level has [llength $ports] ports"

# Check the ports the bench drives and reads
set required {
  clk clk_axi clk_cap rst_n rst_axi_n rst_cap_n test_mode scan_en mbist_en mbist_done mbist_fail
  s_axi_arvalid s_axi_arready s_axi_araddr s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp
}
foreach port $ports {
  set required [lsearch -all -inline -not -exact $required [lindex $port 1]]
}
if {[llength $required]} {
  puts stderr "instance: $level lacks [join $required {, }]"
  exit 1
}

# Give an escaped name its closing space
proc reference {name} {
  if {[string index $name 0] eq "\\"} {
    return "$name "
  }
  return $name
}

# Find the macros below a module
# Each entry holds the instance path, the testbench path, the master and the
# text of its pin connections.
proc find_macros {module scope prefix} {
  global modules
  set body [dict get $modules $module]
  set found {}
  foreach {match cell instance} [regexp -all -inline {(?n)^\s*(\S+)\s+(\S+)\s*\(\.} $body] {
    if {[string match RM_IHPSG13_* $cell]} {
      set first [string first $match $body]
      set last [string first ");" $body $first]
      set name [regsub {/g_[^/]+\.u_macro$} [string trimleft $instance "\\"] {}]
      lappend found [list "$prefix$name" "$scope.[reference $instance]" $cell [string range $body $first $last]]
    } elseif {[dict exists $modules $cell]} {
      lappend found {*}[find_macros $cell "$scope.[reference $instance]" "$prefix$instance/"]
    }
  }
  return $found
}
set macros [find_macros $level dut {}]
puts "instance: [llength $macros] macros in $level"

# Give each macro its MBIST bit
# Partitions come first, two bits each, then the top's six macros.
proc mbist_bit {name} {
  if {[regexp {^u_corr(\d)/u_delay$} $name -> partition]} {
    return [expr {2 * $partition}]
  }
  if {[regexp {^u_corr(\d)/u_lags$} $name -> partition]} {
    return [expr {2 * $partition + 1}]
  }
  if {[regexp {^u_capture/u_buffer(\d)$} $name -> buffer]} {
    return [expr {8 + $buffer}]
  }
  if {$name eq "u_solver/u_window"} {
    return 12
  }
  if {$name eq "u_picker/u_response"} {
    return 13
  }
  return -1
}
set table {}
foreach macro $macros {
  lassign $macro name path master pins
  set bit [mbist_bit $name]
  if {$bit < 0 || $bit > 13} {
    puts stderr "instance: macro $name has no MBIST bit"
    exit 1
  }
  if {[dict exists $table $bit]} {
    puts stderr "instance: $name and [lindex [dict get $table $bit] 0] share MBIST bit $bit"
    exit 1
  }
  if {![regexp {_(\d+)x(\d+)_} $master -> words bits]} {
    puts stderr "instance: no size in the name of $master"
    exit 1
  }
  dict set table $bit [list $name $path $master $pins $words $bits]
}
if {[dict size $table] != 14} {
  puts stderr "instance: [dict size $table] macros found, the MBIST register has 14 bits"
  exit 1
}

# Find the net on each forced read data bit
# The two-port macros read on port B, the others on port A.
set forces {}
set forced_masters {}
foreach fault $faults {
  if {![regexp {^([^:]+):(\d+):([01])$} $fault -> name data_bit value]} {
    puts stderr "instance: fault $fault is not INSTANCE:BIT:VALUE"
    exit 1
  }
  set bit -1
  dict for {index entry} $table {
    if {[lindex $entry 0] eq $name} {
      set bit $index
    }
  }
  if {$bit < 0} {
    puts stderr "instance: fault on $name, which is not a macro"
    exit 1
  }
  lassign [dict get $table $bit] name path master pins words bits
  set pin [expr {[string match *_2P_* $master] ? "B_DOUT" : "A_DOUT"}]
  if {$data_bit >= $bits} {
    puts stderr "instance: $name has no read data bit $data_bit"
    exit 1
  }
  if {![regexp "\\.$pin\\(\\{(\[^\}\]*)\\}\\)" $pins -> connections]} {
    puts stderr "instance: no $pin bus on $name"
    exit 1
  }
  set nets {}
  foreach net [split $connections ","] {
    lappend nets [string trim $net]
  }
  if {[llength $nets] != $bits} {
    puts stderr "instance: $pin of $name has [llength $nets] nets for $bits bits"
    exit 1
  }
  set net [lindex $nets [expr {$bits - 1 - $data_bit}]]
  if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $net]} {
    puts stderr "instance: $pin\[$data_bit\] of $name is on $net, which cannot be forced"
    exit 1
  }
  if {[string index $path end] eq " "} {
    set scope [regsub {\.\\[^ ]+ $} $path {}]
  } else {
    set scope [regsub {\.[^.]+$} $path {}]
  }
  lappend forces [list $bit $name $pin $data_bit $value "$scope.[reference $net]"]
  dict set forced_masters $master 1
  puts "instance: fault on $name $pin\[$data_bit\] ($net) stuck at $value, MBIST bit $bit"
}

# Ask for one fault on every kind of macro
dict for {bit entry} $table {
  set master [lindex $entry 2]
  if {![dict exists $forced_masters $master]} {
    puts stderr "instance: no fault on any $master"
    exit 1
  }
}

# Write the port signals and the instance
set file [open $output w]
puts $file "// Generated by scripts/mbist_sim/instance.tcl from [join $netlists {, }]"
set lines {}
foreach port $ports {
  lassign $port direction name width
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  switch -- $direction {
    input   {puts $file "  logic ${range}$name = '0;"}
    output  {puts $file "  wire ${range}$name;"}
    default {puts stderr "instance: port $name is $direction"; exit 1}
  }
  lappend lines "    .$name ($name)"
}
puts $file ""
puts $file "  $level dut ("
puts $file [join $lines ",\n"]
puts $file "  );"

# Write the macro table by MBIST bit
puts $file ""
puts $file "  localparam int MACROS = 14;"
puts $file "  localparam int FAULTS = [llength $forces];"
set names {}
set masters {}
set sizes {}
for {set bit 0} {$bit < 14} {incr bit} {
  lassign [dict get $table $bit] name path master pins words bits
  lappend names "\"$name\""
  lappend masters "\"$master\""
  lappend sizes $words
}
puts $file "  string macro_name \[MACROS\] = '{[join $names {, }]};"
puts $file "  string macro_master \[MACROS\] = '{[join $masters {, }]};"
puts $file "  int macro_words \[MACROS\] = '{[join $sizes {, }]};"
set fault_bits {}
set fault_text {}
foreach force $forces {
  lassign $force bit name pin data_bit value
  lappend fault_bits $bit
  lappend fault_text "\"$name $pin\[$data_bit\] stuck at $value\""
}
puts $file "  int fault_bit \[FAULTS\] = '{[join $fault_bits {, }]};"
puts $file "  string fault_text \[FAULTS\] = '{[join $fault_text {, }]};"
puts $file "  int bist_writes \[MACROS\];"
puts $file "  int bist_reads \[MACROS\];"
puts $file "  bit counting = 1'b0;"

# Count the BIST accesses at every macro port
# A write needs MEN and WEN, and a read MEN and REN without WEN, exactly as
# the kit's model decodes them while BIST_EN is high.
for {set bit 0} {$bit < 14} {incr bit} {
  lassign [dict get $table $bit] name path master
  set sides [expr {[string match *_2P_* $master] ? {A B} : {A}}]
  foreach side $sides {
    set pin "$path.${side}_BIST"
    puts $file ""
    puts $file "  always @(posedge $pin\_CLK) begin"
    puts $file "    if (counting && $pin\_EN === 1'b1 && $pin\_MEN === 1'b1) begin"
    puts $file "      if ($pin\_WEN === 1'b1) begin"
    puts $file "        bist_writes\[$bit\]++;"
    puts $file "      end else if ($pin\_REN === 1'b1) begin"
    puts $file "        bist_reads\[$bit\]++;"
    puts $file "      end"
    puts $file "    end"
    puts $file "  end"
  }
}

# Write the fault tasks
foreach {task action} {apply_fault force remove_fault release} {
  puts $file ""
  puts $file "  task $task (input int index);"
  puts $file "    case (index)"
  set index 0
  foreach force $forces {
    lassign $force bit name pin data_bit value target
    if {$action eq "force"} {
      puts $file "      $index: force $target= 1'b$value;"
    } else {
      puts $file "      $index: release $target;"
    }
    incr index
  }
  puts $file "      default: ;"
  puts $file "    endcase"
  puts $file "  endtask"
}
close $file
puts "instance: wrote $output"
