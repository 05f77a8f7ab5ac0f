# PADDING IN THE ALLOCATOR'S CORNER
# The column north of the east pool bank and east of the free list holds the
# allocator's link table with the slices' link multiplexers, whose nets run
# across the corner (runs/layout-2.rst, section The allocator's corner). The
# cells that global placement puts there get TOP_ALLOC_PAD empty sites on
# each side for detailed placement alone, which leaves room for their pins'
# vias and leaves the rest of the column as global placement made it.
set pad $::env(TOP_ALLOC_PAD)
if {$pad > 0} {
  set block [ord::get_db_block]
  set list_xh {}
  set bank_yh {}
  set slice_xl {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[string match fakeregfile_* $master]} {
      set list_xh [$box xMax]
    } elseif {[string match fakeram7_256x256 $master]} {
      if {$bank_yh eq {} || [$box yMax] > $bank_yh} {
        set bank_yh [$box yMax]
      }
    } elseif {$master eq "cbuf_slice" && [string match *_ne [$inst getName]]} {
      set slice_xl [$box xMin]
    }
  }
  if {$list_xh eq {} || $bank_yh eq {} || $slice_xl eq {}} {
    error "the allocator's corner needs the free list, the pool banks and the NE slice"
  }
  set die_yh [[$block getDieArea] yMax]
  set padded 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $list_xh && $x < $slice_xl && $y > $bank_yh && $y < $die_yh} {
      dpl::set_padding_inst $inst $pad $pad
      incr padded
    }
  }
  puts [format "allocator's corner %.3f %.3f to %.3f %.3f um: %d cells padded by %d sites on each side" \
    [ord::dbu_to_microns $list_xh] [ord::dbu_to_microns $bank_yh] [ord::dbu_to_microns $slice_xl] \
    [ord::dbu_to_microns $die_yh] $padded $pad]
}
