# FLAT READ-ENABLE LOOP
# Both placed netlists linked into one, each level with its own estimated
# parasitics, at the slow corner with ideal clocks. Run by sta.
set platform $::env(PLATFORM_DIR)
foreach vt {L R SL} {
  foreach view [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                  OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                  SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog build/dsirx_trio/4_place.v
read_verilog build/dsirx_top/4_place.v
link_design dsirx_top

read_spef build/dsirx_top/4_place.spef
foreach trio {0 1 2 3} {
  read_spef -path u_trio$trio build/dsirx_trio/4_place.spef
}
read_sdc $::env(SDC_FILE)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# From every partition's eb_avail register, through the top's read enable, to
# the registers it selects in each partition: the worst path into each, then
# the worst of all in full.
set report [open build/dsirx_top/reports/flat_read_enable_loop.rpt w]
puts $report [format "%-10s %-10s %10s %10s" from to arrival_ps slack_ps]
set worst ""
foreach to {0 1 2 3} {
  foreach from {0 1 2 3} {
    set path [find_timing_paths -through [get_pins u_trio$from/eb_avail] -through [get_pins u_trio$to/eb_rd_en] \
      -group_path_count 1]
    if {[llength $path] == 0} {
      puts $report [format "%-10s %-10s %10s %10s" u_trio$from u_trio$to - -]
      continue
    }
    puts $report [format "%-10s %-10s %10.1f %10.1f" u_trio$from u_trio$to [expr {[$path data_arrival_time] * 1e12}] \
      [expr {[$path slack] * 1e12}]]
    if {$worst eq "" || [$path slack] < [lindex $worst 0]} {
      set worst [list [$path slack] $from $to]
    }
  }
}
close $report
lassign $worst slack from to
report_checks -through [get_pins u_trio$from/eb_avail] -through [get_pins u_trio$to/eb_rd_en] \
  -fields {slew cap fanout} -digits 1 >> build/dsirx_top/reports/flat_read_enable_loop.rpt
puts [exec cat build/dsirx_top/reports/flat_read_enable_loop.rpt]
