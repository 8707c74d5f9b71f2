001 First synthesis of the full RTL
===================================

The first synthesis of the full RTL at ``TAPS = 8`` (commit 9d65640) missed
the 904.22 ps clock by 748 ps by the synthesis tool's own estimate, on the
path from the ``hresetn`` port to the first stage of the sample domain's
``hresetn`` synchronizer. A miss that large makes the tool take the clock as
out of reach and relax every ``sclk`` path, so the netlist was built for a
slower clock than the specification's.

The path is a crossing from ``hclk`` to ``sclk``. Its arrival starts at the
port's external delay of 1.8 ns on ``hclk``, and the clock-to-clock bound of
one ``sclk`` period (904.22 ps) cannot hold it. The bound on that one port is
now the external delay plus one ``sclk`` period, 2704.22 ps in ``func`` and
2904.22 ps in ``shift``, with the reason beside it in the constraints. All
other crossings keep 904.22 ps. The synthesis script now also names
``srst_n`` and ``hresetn`` as the resets, where it had guessed ``srst_n``
alone.

==========================  ============  ============  ==================
Synthesis                   Cells         Registers     Estimated slack
==========================  ============  ============  ==================
Before                      48,868        11,094        -748 ps
Bound on ``hresetn``        47,741        11,094        +3 ps
Both resets named           47,820        11,094        +9 ps
==========================  ============  ============  ==================

The same scripts at every accepted ``TAPS``, each met the clock by the
estimate:

====  ======  ====================  =========  ==================
TAPS  Cells   Of them buffers+ties  Registers  LEF area (um2)
====  ======  ====================  =========  ==================
6     41665   108                   9666       6528.3
7     43802   81                    10376      6951.3
8     47820   81                    11094      7509.2
9     51683   142                   11804      8059.3
10    55367   317                   12522      8664.0
====  ======  ====================  =========  ==================

``TAPS = 9`` comes nearest the 50,000-cell estimate (1,683 over, against
2,180 under at 8). The per-unit areas in ``doc/floorplan.rst`` come from the
synthesis that groups the cells by module, which gave the same 47,820 cells.
``tools/logs/001-first-synthesis.txt`` holds the tool's lines.

Not checked here: the estimate is the synthesis tool's own. Placed timing is
in ``runs/003-first-placement.rst``.
