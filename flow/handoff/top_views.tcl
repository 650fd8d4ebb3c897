# -----------------------------------------------------------------------------
# top_views.tcl
# Top LEF, parasitics and timing view of one corner
# -----------------------------------------------------------------------------

# VIEWS_DATABASE names the routed top, VIEWS_PARASITICS the parasitics folder
# of its sign-off run and VIEWS_OUT the folder written. PORT_VIEWS gives the
# partition's LEF and timing views. One corner a session: with several
# loaded, every view takes the slow clock-to-output. The SRAMs have one
# timing view for every corner.
source flow/ibuf/read.tcl
read_physical
read_timing
read_db $::env(VIEWS_DATABASE)
set parasitics $::env(VIEWS_PARASITICS)
set out        $::env(VIEWS_OUT)

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/ibuf.lef
}

# Sign-off's own extraction, so that the arcs time the wires as sign-off does
set spef $parasitics/$corner.spef
read_spef $spef
file copy -force $spef $out/ibuf_$corner.spef

set ::clock_tree_built 1
set ::env(IBUF_VIEW) 1
read_sdc constraints/ibuf.sdc
set_propagated_clock [all_clocks]

set model $out/ibuf_$corner.lib
write_timing_model -library_name ibuf_$corner -cell_name ibuf $model

# -----------------------------------------------------------------------------
# Derates and margins in the tables
# -----------------------------------------------------------------------------

source flow/handoff/tables.tcl

# write_timing_model puts the derates into the check arcs only. Its delay
# arcs and clock tree paths come out without them, and would read up to 5%
# fast at the chip, which takes the model as it stands. Their tables are
# scaled here by the constraints' derates, late in the plain groups and
# early in the others.
set file [open constraints/ibuf.sdc]
set text [read $file]
close $file
regexp {set_timing_derate -late\s+-cell_delay\s+([\d.]+)} $text -> late
regexp {set_timing_derate -early\s+-cell_delay\s+([\d.]+)} $text -> early

proc derate {place value} {
  global late early
  if {[dict get $place type] ni {rising_edge falling_edge combinational max_clock_tree_path min_clock_tree_path}
      || [dict get $place table] ni {cell_rise cell_fall}} {
    return $value
  }
  format %.2f [expr {$value * ([dict get $place early] ? $early : $late)}]
}
edit_tables $model derate

# Margins by port group and corner, in ps. Each is the most that the group
# read optimistic against flat timing at that corner (integration notes,
# section 9.2), rounded up.
set margins {
  {scan_in*}                                                hold  {SS 15 TT 13 FF 9}
  {apb_paddr* apb_pwdata* apb_psel apb_penable apb_pwrite}  hold  {SS 13 TT 10 FF 8}
}
edit_tables $model [list margin $margins $corner]
