012 Release 1.1
===============

Release 1.1 is the ECO layout of ``011-eco-sat-status.rst``, unchanged. The
release run, ``signoff run signoff/rsmp_eco.toml --release`` on commit
``0dbb4d5``, took 32 minutes and ended in
``SIGNOFF PASS`` with nothing pending::

    PASS  frozen       7 of 7 items passed, 584 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       11 of 11 items passed, 470 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rsmp_eco: 31 passed; not applicable: antenna, rebuilt, levels

A first release run on commit ``a085db3`` gave the same verdict and figures
in 41 minutes, beside the fresh clone below.
The release commit adds the ECO's own goals, no cell of release 1.0 moved
(``cells_moved``) or resized (``cells_resized``), both 0.

A release run allows nothing on the pending list, plants the two slow faults
as well, and holds the figures to those that run 011 recorded under
``rsmp_eco`` in ``runs/signoff.csv``. Each of the eleven faults passed on a
clean copy and failed once planted, among them the two new checks of this
release (``'xprop: FAIL CTRL reads its reset value after srst_n in
mid-traffic'`` and ``'through an inverter after its last flip-flop'``) and
the patch script's own check (``'changed but no pattern of eco/changed.txt
names it'``). Every figure equals that of run 011.

``make signoff`` ran from a fresh clone of ``a085db3`` with an empty
``build/`` in 67 minutes, beside the first release run. It rebuilt release
1.0 to its routed database, wrote the same patch (the patch script's output
compared equal), the same ECO layout (no cell placed differently) and the
views with the same errors against the block, and its sign-off run gave
every figure of ``runs/signoff.csv``
exactly. Its own checks all passed.

The DRC deck ran on 44 of the die's 220 windows, as in an ordinary run. The
SRAM figures rest on its typical-only Liberty view and are estimates.
