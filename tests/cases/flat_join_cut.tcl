# Drops the top's half of the net into partition copy 3's clock pin, so that the flat SPEF leaves that net cut.
set stream [open $top_spef]
set text [read $stream]
close $stream

set at [string first " u_partition_3\n" $text]
set index [string range $text [expr {[string last "\n*" $text $at] + 2}] [expr {$at - 1}]]
set pin [string first "\n*I *$index:core_clk " $text]
set start [string last "\n*D_NET " $text $pin]
set end [string first "\n*END\n" $text $pin]
if {$at < 0 || $pin < 0 || $start < 0 || $end < 0} {
  puts "FLAT TIMING FAIL: no net into u_partition_3/core_clk in $top_spef"
  exit 1
}

set top_spef $work_dir/top_without_clock_of_copy_3.spef
set stream [open $top_spef w]
puts -nonewline $stream "[string range $text 0 $start][string range $text [expr {$end + 6}] end]"
close $stream
unset text
