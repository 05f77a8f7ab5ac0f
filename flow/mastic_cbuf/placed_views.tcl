# PLACED SLICE VIEWS
# The placed slice has no clock tree yet, so its views load the clock pin with
# the whole unbuffered clock net (about 1,500 fF), which no buffer of the
# top's tree can drive. The copies give the pin the input capacitance of the
# root buffer that the slice's tree will have, as the routed views do. They
# keep the originals' dates, because nothing before the tree reads the pin.
set source_dir $::env(PLACED_VIEWS)
set target_dir $::env(TOP_VIEWS)
file mkdir $target_dir
file copy -force $source_dir/cbuf_slice.lef $target_dir/cbuf_slice.lef
foreach corner {WC BC} {
  set name cbuf_slice_$corner.lib
  set in [open $source_dir/$name]
  set text [read $in]
  close $in
  set start [string first {pin("clk")} $text]
  if {$start < 0} { error "$name has no clk pin" }
  if {![regexp -start $start -indices {capacitance : [0-9.]+;} $text where]} {
    error "$name gives clk no capacitance"
  }
  set text [string replace $text {*}$where "capacitance : $::env(CLOCK_PIN_FF);"]
  set out [open $target_dir/$name w]
  puts -nonewline $out $text
  close $out
  file mtime $target_dir/$name [file mtime $source_dir/$name]
  puts "$name: clk at $::env(CLOCK_PIN_FF) fF"
}
file mtime $target_dir/cbuf_slice.lef [file mtime $source_dir/cbuf_slice.lef]
