# script: scripts/check_views.tcl
# expect: FAIL: slow s_axis_tdata[0] setup rise
# A copy of the slow model whose setup arc on s_axis_tdata[0] reads 50 ps later
if {$side eq "model" && $corner eq "slow"} {
  set file [open $model]
  set text [read $file]
  close $file
  set start [string first {pin("s_axis_tdata[0]")} $text]
  set setup [string first {timing_type : setup_rising;} $text $start]
  regexp -start $setup -indices {values\("([-0-9.]+)"\)} $text -> value
  set late [format %.5f [expr {[string range $text {*}$value] + 0.05}]]
  set text [string replace $text {*}$value $late]
  file mkdir $work
  set model $work/orf_slow_setup_late.lib
  set file [open $model w]
  puts -nonewline $file $text
  close $file
}
