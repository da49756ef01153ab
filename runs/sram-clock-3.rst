sram-clock-3: stronger clock buffers at the SRAMs
=================================================

The clock-tree measurement on the layout of commit a34e9ab showed up to
152.5 ps of slew at the SRAM clock pins of ``clk``, against at most 41 ps
at the flops. Each SRAM's two clock pins load 50 fF, and the buffer that
the clock-tree stage stands beside them copied the cell of the nearest
register leaf, which was as small as BUFx4f in three places. The stage was
changed to give each SRAM a BUFx16f (commit 1278f55).

The layout was rebuilt from the clock trees to GDS in a folder of its own
(four threads, about four minutes). The route has no overflow and no
router violation. sign-off's slack and electrical checks then ran on it
(``signoff run --only slack,electrical -D layout=...``)::

    PASS  electrical   13 of 13 items passed, 1017 s
    PASS  slack        42 of 42 items passed, 1020 s
    figures: period_ns=1 setup_slack_ns=0.026806 hold_slack_ns=0.011407

=================================== ============ ================
Figure                              a34e9ab      sram-clock-3
=================================== ============ ================
Worst SRAM clock-pin slew, SS or FF 152.5 ps     49.5 ps
SRAM clock pin to register mean, SS +37.7 ps     +13.5 ps
Register skew of ``clk``, SS        11.0 ps      11.7 ps
Setup at SS, flow's own figure      +27.2 ps     +17.0 ps
Hold at FF, flow's own figure       +11.1 ps     +12.5 ps
Setup, sign-off                     \-           +26.8 ps
Hold, sign-off                      \-           +11.4 ps
=================================== ============ ================

The SRAMs then read about 24 ps earlier, which brings their clock within
14 ps of the registers' mean and takes the same time from the paths into
the SRAMs. Clocks, DRC, LVS and the rest of a whole run were not run on
this layout.

The whole run ``signoff-2`` on the layout before the change then gave
SIGNOFF PASS with +33.8 ps of setup slack. Its clocks check holds only the
17,759 register clock pins to 60 ps at TT (worst 25.8 ps), not the SRAM
clock pins. The change cost 7 ps of sign-off setup slack and had no whole
run, so it was taken back (commit 0a52460). The SRAM clock-pin slew of up
to 152.5 ps at SS stays, within the 227 ps that the SRAM's timing view is
characterized for.
