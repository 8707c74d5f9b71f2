038 Memory of make signoff, and the pairs run whole
===================================================

``make signoff`` from a clean checkout of ``1353725`` failed its own memory
bar on two machines (peak 39.9 GB of 47.2 GB, 84.4%), and it signed off none
of the pairs, whose figures ``runs/signoff.csv`` held from runs of seven
checks. Both are changed here. The release layouts, the blocks' constraints
and the blocks' sign-off configurations are as they were.

Memory
------

The same target was run again on a clean clone of ``1353725`` with the
process table sampled every 10 s beside ``scripts/memory_watch.sh``. The
machine's memory in use reached 41.3 GB at 23:52:30 UTC, 25 minutes in,
when the four lines had reached their sign-off extraction together. Each
extraction ran on the command's default thread count, with six timing
sessions of up to 2.3 GB, and the lock that kept whole runs one at a time
did not cover it. The sampled sessions of one extraction held at least
12.2 to 13.8 GB. That run was stopped after its first whole run.

``scripts/memory_budget.py`` now gives each sign-off run of the lines a
share of memory, and starts it only when the share is free within 60% of
the machine (28 GB here). Runs wait in turn, so a whole run is not passed
over by small ones, a share is freed when its run ends or is killed, and a
step inside a run (a planted fault's command) counts within that run's
share. Extraction runs on 3 threads. The shares and the largest process
trees sampled in the verification run below:

=========================================  =========  =====================
Run                                        Share      Largest tree sampled
=========================================  =========  =====================
Whole run of a block, 5 threads            20 GB      17.1 GB (``rsmp_fast``)
Extraction, 3 threads                      8 GB       7.4 GB (``rsmp_fast``)
Whole run of a pair, 3 threads             8 GB       6.2 GB (``rsmp_pair``, 5 threads)
Power run, 2 threads                       8 GB       not reached
=========================================  =========  =====================

A clean clone of ``f5f4e66`` (these shares) ran ``make signoff`` for 3 h
43 min, from 00:54 to 04:37 UTC, and was then stopped for lack of session
time. It built every layout, ran the five extractions, and ran four of the
six whole runs of the blocks, each ``SIGNOFF PASS`` with 30 checks
(``rsmp_metal``, ``rsmp8``, ``rsmp_fast``, ``rsmp_lp``). The whole runs of
releases 1.1 and 1.0 and the end of the lines were not reached. The pairs'
runs that it made were of that commit, whose pairs had no bench or clocks
yet, and failed. ``scripts/memory_watch.sh``::

    memory: peak 28.2 GB of 47.2 GB (59.7%) at 03:45:40 UTC, 2664 samples every 5 s
    memory: PASS under three quarters of the machine's memory

At the peak the mask set's whole run held 15.1 GB, release 1.1's
extraction 6.7 GB and a trial run of the pair beside it, outside the
shares, 5.1 GB. The power runs of the mask set's line were not reached.

Pairs
-----

Each line of ``make signoff`` now ends with the whole run of its pair
(``make pair-signoff-only`` and its ``fast-``, ``rsmp8-`` and ``lp-`` forms),
after the block's own run that the pair's ``levels`` check reads, and then
``make pair-budgets-only`` and ``make pair-netlist-only``. For that:

- the two-copy testbench drives ``rsmp_pair`` as ``dut`` and ends with
  ``BENCH PASS``, with three more tests (registers, strobes, saturate), and
  each pair's design file lists its level's sources, both copies' clocks and
  resets and five bench runs;
- ``constraints/pair/`` gives both modes: one sclk and one hclk on both
  copies' clock ports, and the block's budgets on each copy's ports, counted
  from the copies' mean clock arrival at their registers, which the views
  stage now records for every corner (``clock_arrival_CORNER.tcl``);
- each pair's configuration takes the block's clock and port limits for the
  copies' ports and plans no cell of its own.

A first trial of the pair on release 1.3, with the budgets on the clock
edge at the copies' pins, missed hold at every input by up to 246 ps and
setup at ``copy1_tbus_n_time`` by 158 ps. With the copies' arrival (287.03
ps sclk and 281.01 ps hclk at SS, 178.09 and 162.47 ps at FF) every slack
item passes.

Whole run of ``signoff/rsmp_pair.toml`` on the layouts of a clean clone of
``1353725`` with the configuration, constraints, design files and
testbench of ``8386756`` (the block's report taken from
the verification run, whose layout is equal to it)::

    OPEN  parasitics   0 of 3 items passed, 38 s
    PASS  slack        36 of 36 items passed, 39 s
    OPEN  electrical   12 of 13 items passed, 39 s
    OPEN  rtl          0 of 1 items passed, 49 s
    OPEN  crossings    4 of 5 items passed, 50 s
    OPEN  sdc          19 of 23 items passed, 56 s
    PASS  bench        11 of 11 items passed, 500 s
    PASS  power        6 of 6 items passed, 514 s
            note: each rsmp counts with the 106.7 mW of its own run
    PASS  gatesim      10 of 10 items passed, 516 s
    PASS  ir           2 of 2 items passed, 534 s
    PASS  coverage     3 of 3 items passed, 555 s
    PASS  lvs          7 of 7 items passed, 626 s
    PASS  mutants      2 of 2 items passed, 1549 s
    PASS  drc          3 of 3 items passed, 2021 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN rsmp_pair (not signed off): 23 passed; open: rtl, crossings,
      parasitics, electrical, sdc; not applicable: lock, frozen, antenna, rebuilt,
      faults, record

That run wrote the pair's figures to ``runs/signoff.csv`` (``--record``).
The GDS files of the block were copied from the verification run, whose
block report the ``levels`` check reads, because the clean clone's GDS
differs from it in its time stamps alone.

The other three pairs ran their timing, structure, crossings, size, design,
equivalence, rtl and bench checks on the same build, with the same items
open and every other item passed:

==================  =================  ==============  =======================
Pair                Setup, worst       Hold, worst     Bench runs
==================  =================  ==============  =======================
``rsmp_pair``       +128.8 ps          +14.4 ps        5 of 5, ``BENCH PASS``
``rsmp_fast_pair``  +57.1 ps           +13.7 ps        5 of 5, ``BENCH PASS``
``rsmp8_pair``      +107.3 ps          +14.1 ps        5 of 5, ``BENCH PASS``
``rsmp_lp_pair``    +123.0 ps          +12.3 ps        5 of 5, ``BENCH PASS``
==================  =================  ==============  =======================

Their figures were written to ``runs/signoff.csv`` by runs of those checks
with ``--record``, and the power of the pairs of the derivative and of the
grade by runs of ``power``, ``ir`` and ``levels`` against the blocks'
reports of the verification run (``levels`` passed on both): 192.6 mW and
236.2 mW, each copy at its own run's power. The mask set's pair draws 175.3 mW in the same way. Their coverage,
mutants, gate simulation, deck and power checks with this tree's
configuration were not run whole; the pair of release 1.3 is the one pair
run whole here.

The items that stay open are listed in ``signoff/pending`` for all four
pairs. The pair of release 1.3 ends ``SIGNOFF OPEN`` on them; the other
three showed the same items open in the checks that ran, and were not run
whole. None is signed off:

- ``electrical:port_buffers``, a miss: 630 ports meet a copy's pin with no
  buffer at the pair. Each copy buffers every port inside, and a ring of
  buffers would break the abutment (DR-12).
- ``parasitics``, ``tool:``: 636 of 685 loaded nets read as unrouted or
  open, while ``routing`` and ``lvs`` pass them. Each is a port pin drawn on
  a copy's pin with no wire.
- ``crossings:reset/*``, ``tool:``: the command does not see the copies'
  reset synchronizers.
- ``sdc:input_delay/*`` and ``sdc:output_delay/*``, ``tool:``: the command
  counts port delays from the pair's own registers, of which there are none.
  ``make pair-budgets-only`` compares them, less the copies' arrival, with
  the block's budgets: 630 delays in each corner of the functional mode and
  628 in shift, none short, on the runs of all four pairs (sclk arrival at
  SS 287.03 ps on release 1.3, 300.10 on the grade, 293.84 on the
  derivative, 288.34 on the mask set). It failed on a budget cut by 100 ps, an unparsed
  line and a missing arrival file.
- ``rtl``, ``tool:``: elaboration stops on the kit's clock gate cell inside
  the copies, which the command reads as a black box. ``make
  pair-netlist-only`` compares all 734 pin bits of both copies in the
  synthesized, assembled and final netlists with the RTL, and failed on two
  swapped address bits and on a south bus tied to the wrong net.

The two-copy testbench run by ``tests/pair/run.sh`` without ``+test``
keeps the former sequence, with the bus now judged at copy 1's north pins
in place of the seam: 36 passed, 0 failed on the sources of 1.3, 2.0, 3.0
and 4.0 (``make metal-pair-test``, ``fast-pair-test``, ``rsmp8-pair-test``
and ``lp-pair-test``, in the CI run below too), where the former bench gave
37. The planted fault ``pair_same_sync_delay`` still fails it (2 failed).

Mutants on the pair of release 1.3 (``--only coverage,mutants``, final
testbench): 26 of 30 caught, exactly at the bar, and 19 of 20 in control
logic. The survivors are the overflow detection bit 17 of
``rsmp_output.sv:170``, an inverted clock at channel 14's enable gate, the
inverted write clock of bank 8, the phase of channel 5 not reset, and the
timing bus's strobe shift register not cleared in reset. Coverage is 99.5%
of lines and 98.6% of branches.

Weakness found
--------------

Writing the pair's strobe test showed that the reference model
(``model/rsmp_model.sv``) drops a strobe that is sampled on the last edge
in reset, while ``doc/plan.rst`` (Resets), ``doc/interface.rst`` and the RTL
make its event. The block's testbench drives the model the same way, so
it does not test that edge. The pair's testbench lets its model leave reset
one edge early. The model and the block's testbench are not changed here.

CI
--

``.ci/run`` on a clean clone of ``8386756`` with an empty ``HOME``, beside
the verification run and a trial of the pair: 34 passed, 0 failed, all lanes
ended after 1533 s (25.6 minutes). The later commits change documents, the
run records and a comment alone.

Not run
-------

- ``make signoff`` from a clean checkout of the final commit, and the
  pairs' whole runs inside it, for lack of time.
- The deck draws of ``make drc-coverage`` on the pairs' seams were not
  repeated; the whole run's own draw replaces the draw of the seven checks.
- The whole runs of ``rsmp_fast_pair``, ``rsmp8_pair`` and ``rsmp_lp_pair``
  with the configuration of ``8386756``. Their mutants are drawn from their own
  sources and were not run; 26 of 30 on the base pair leaves no margin.
