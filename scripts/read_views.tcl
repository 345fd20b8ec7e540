set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# Every view is read between two marker lines, so that a message that its
# reader prints can be told from those of the kit's libraries.
proc read_view {name command} {
  puts "reading $name"
  uplevel 1 $command
  puts "read $name"
}

proc liberty_pins {view library_name} {
  set cell [[sta::find_liberty $library_name] find_liberty_cell vsc_top]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        puts "pin $view [[$members next] name] $direction"
      }
      $members finish
    } else {
      puts "pin $view [$port name] $direction"
    }
  }
  $ports finish
}

if {$::env(READ) eq "abstract"} {

  # ABSTRACT
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_view lef { read_lef $views/vsc.lef }
  set master [[ord::get_db] findMaster vsc_top]
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts "size lef [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]"
  foreach terminal [$master getMTerms] {
    set name [$terminal getName]
    puts "pin lef $name [string tolower [$terminal getIoType]]"
    foreach pin [$terminal getMPins] {
      foreach box [$pin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        puts "shape lef $name [$layer getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {$value / double($micron)}
        }]"
      }
    }
  }

  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M7"} {
      puts "obstruction lef M7 [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($micron)}
      }]"
    }
  }

  # TIMING MODELS
  foreach corner {slow typical fast} {
    read_view liberty_$corner { read_liberty $views/vsc_$corner.lib }
    liberty_pins liberty_$corner vsc_$corner
  }

} else {

  # NETLIST
  set corner $::env(CORNER)
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach file [list INVBUF_${vt}_${process}_nldm_220122.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                       AO_${vt}_${process}_nldm_211120.lib.gz OA_${vt}_${process}_nldm_211120.lib.gz \
                       SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_view netlist {
    read_verilog $views/vsc.v
    link_design vsc_top
  }
  foreach port [get_ports *] {
    puts "pin netlist [get_full_name $port] [get_property $port direction]"
  }

  # PARASITICS
  read_view spef_$corner { read_spef $views/vsc_$corner.spef }

  # Drivers without parasitics are listed when their net has a load. The
  # adders' unused complementary outputs drive no net.
  with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
  foreach name [split $unannotated \n] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      puts "unannotated $corner $name"
    }
  }

  # CONSTRAINTS
  if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
    read_view sdc_$mode { read_sdc $views/vsc_$mode.sdc }
    puts "reading check_$mode"
    check_setup -verbose
    puts "read check_$mode"
    report_worst_slack -max
    report_worst_slack -min
  }
}
puts "views read"
