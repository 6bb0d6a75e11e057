# Scan flop swap

# Swap every flop for its scan twin
# Reset synchronizer flops stay plain, since a scan mux ahead of them would
# put combinational logic on an asynchronous input.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set plain 0
  foreach pattern $::env(SCAN_PLAIN) {
    if {[string match $pattern [$inst getName]]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }

  # Rebuild the instance under its own name
  # The scan twin has two more pins, which swapMaster refuses.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $kept kept plain"
