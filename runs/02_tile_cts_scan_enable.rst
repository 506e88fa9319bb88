Tile clock tree, first attempt
==============================

The first clock-tree run (``make tile-cts``) built the tree from BUFx8,
BUFx12f and BUFx16f buffers with clock wires estimated on M5, read the
functional SDC again on the built tree and started timing repair at both
corners. It was stopped during that repair, and no database was written.

The tree itself came out as planned. The four context clock gates were put on
their own short tree, and each gated net got its own subtree:

==============================  =====  ============  ==========
Clock net                       Sinks  Leaf buffers  Path depth
==============================  =====  ============  ==========
``clk`` (clock gates)           4      0             2
``clk_regs``                    2,716  136           3 to 4
each ``gated_clk``              592    30            2 to 3
==============================  =====  ============  ==========

Registers were clocked about 268 ps after the pin, and the clock pins of the
gates about 100 ps after it.

Repair did not converge. It started at -254 ps on 4,787 endpoints, nearly
every flip-flop, and stopped improving after 86 moves::

  [INFO RSZ-0094] Found 4787 endpoints with setup violations.
         0* | ... | -254.008 |   -14977.6 | ... | 4787 | g_context\[1\].u_context/u_gate/u_cell/SE
        86* | ... |  -49.058 |   -14772.6 | ... | 4787 | u_step/done_state\[150\]$_DFFE_PP_/SE
       573* | ... |  -49.058 |   -14772.6 | ... | 4787 | u_step/done_state\[150\]$_DFFE_PP_/SE

Every failing endpoint was an SE pin of a scan flip-flop or a test pin of a
clock gate. The flow leaves ``scan_en`` free so that hold repair sees the
shift paths, but that also timed the scan enable at 1 GHz: an input arriving
650 ps after the clock, followed by a buffer tree to 5,000 pins. In the
functional mode of the sign-off ``scan_en`` is held at 0, and in the shift
mode it has 10 ns.

The fix, in the functional SDC while ``FREE_SCAN_ENABLE`` is set: paths from
``scan_en`` get a multicycle of 10 for setup (9 for hold), which is the shift
period. The SDC change makes ORFS synthesize again, so the next run starts
from synthesis on the current RTL.

The stage report of this run (``4_cts_final.rpt``) shows slack from before
the SDC was read again, with inputs still launched at time 0, and is not a
measure of the tree.
