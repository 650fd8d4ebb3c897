# -----------------------------------------------------------------------------
# read.tcl
# Views and results folder of the top's stages
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set results  build/ibuf
set port_views build/ibuf_port
if {[info exists ::env(IBUF_RESULTS)]} {
  set results $::env(IBUF_RESULTS)
}
if {[info exists ::env(PORT_VIEWS)]} {
  set port_views $::env(PORT_VIEWS)
}

# Technology, cells, SRAMs and the partition's abstract
proc read_physical {} {
  global platform port_views
  source flow/common/lef.tcl
  read_lef $platform/lef/fakeram7_256x256.lef
  read_lef $platform/lef/fakeram7_256x32.lef
  read_lef $port_views/ibuf_port.lef
}

# Timing views of one corner, SS unless CORNER says otherwise
proc read_timing {} {
  global platform port_views corner
  source flow/common/liberty.tcl
  read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  set view $port_views/ibuf_port_$corner.lib
  if {[file exists $view]} {
    read_liberty $view
  } else {
    puts "read_timing: no timing view $view, the partitions are black boxes"
  }
}

# Decap and filler cells of both thresholds, so that every gap beside an
# SLVT cell finds a filler of its implant
set fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
  DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Stage result, database and DEF
proc save_stage {name} {
  global results
  write_db  $results/$name.odb
  write_def $results/$name.def
}

# Timing views of several corners in one session, for hold repair
proc read_corners {names} {
  global platform port_views
  define_corners {*}$names
  foreach name $names {
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${name}_nldm_*.lib*] {
          read_liberty -corner $name $file
        }
      }
    }
    read_liberty -corner $name $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty -corner $name $platform/lib/NLDM/fakeram7_256x32.lib
    read_liberty -corner $name $port_views/ibuf_port_$name.lib
  }
}
