Runs
====

Slack is the worst setup slack of ``clk_smp`` at ss_100C_1v60 and the worst hold
slack at ff_n40C_1v95 (placed runs: ideal clocks, hold at ss). Area is the
synthesized standard-cell area.

===  ========  ===========  =========  =======  =========  ========  =====  ==========
run  commit    stage        WNS (ns)   TNS      hold (ns)  overflow  DRC    area (um2)
===  ========  ===========  =========  =======  =========  ========  =====  ==========
01   --        placement    +0.117     0        +0.683     not run   --     196,251
02   850e219   placement    +0.434     0        not kept   not run   --     205,283
02   9c5ac8f   placement    +0.608     0        +0.701     not run   --     226,793
03   cc31617   GDS          +1.479     0        +0.074     0         0      226,793
04   cc31617   sign-off     +1.638     0        +0.094     0         0      226,793
05   6343bed   sign-off     +1.638     0        +0.094     0         0      226,793
===  ========  ===========  =========  =======  =========  ========  =====  ==========

Run 01 is the first netlist (12 taps, full adders allowed), made with the flow
as it stood before its first commit. Run 02 bars the full adders and then sets
16 taps. Run 03 adds the clock tree and routing, and run 04 is the first whole
sign-off on it (figures from the sign-off command's own extraction). Run 05
repeats it from a clean checkout with the configuration completed, and passes.
