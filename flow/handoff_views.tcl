source flow/views.tcl

# insertion delay from each clock port to the mean arrival at the top's own registers
set out [open $views/latency_$corner.txt w]
foreach clock {clk ring_clk} {
  puts $out [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $out
