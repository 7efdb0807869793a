# Region copies kept after hresetn
# Two checks of the register bench expect the region copies at their reset values after the first transfer that
# follows hresetn. The copies keep the region that software wrote (interface, section Resets), so the unit bench
# rule runs a copy of the bench, and of its release 1.1 form, with these two lines changed. The bench file keeps
# the lines as they are, because the release 1.1 test patch changes them and needs them to apply.
s/36'd0, 5'd24, "after the first write following hresetn"/base, 5'd17, "after the first write following hresetn"/
s/36'd0, 5'd24, \$sformatf("after hresetn during transfer/base, 5'd17, $sformatf("after hresetn during transfer/
