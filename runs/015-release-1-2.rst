015 Release 1.2
===============

Release 1.2 is commit ``e2a945d``: the block of
release 1.1 with the SRAM drawn as its LEF pins in the GDS
(``014-sram-pins-in-gds.rst``), and the two-copy assembly of
``013-pair-assembly.rst``. Later commits change records and documents only.

Release run
-----------

``signoff run signoff/rsmp_eco.toml --release -j 4`` on a clean checkout of
``e2a945d``, with the layout, views and pair built there by ``make
eco-views`` and ``make pair``, took 46 minutes beside the fresh clone below
and ended in ``SIGNOFF PASS`` with nothing pending::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 384 s
    PASS  lvs          7 of 7 items passed, 540 s
            note: traced to their pins, and not checked inside: fakeregfile_32x46
    PASS  ir           2 of 2 items passed, 1972 s
    PASS  drc          3 of 3 items passed, 2344 s
            note: the deck ran on 44 of the die's 220 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       12 of 12 items passed, 391 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rsmp_eco: 31 passed; not applicable: antenna, rebuilt, levels

Each of the twelve planted faults passed on a clean copy and failed once
planted. Two of them belong to this release: ``pair_same_sync_delay`` (the
two-copy testbench with both copies at ``SYNC_DELAY = 0`` printed ``pair:
FAIL sync event on the same edge in both copies``) and
``unregistered_sync_strobe``, which now times the assembled pair
(``FAIL u_copy0/tbus_n_sync has no setup path``). The record check held
every figure to those recorded under ``rsmp_eco`` in ``runs/signoff.csv``,
which are those of runs 011 and 014: setup at SS +34.3 ps, hold +7.0 ps,
106.74 mW, 51,871 synthesized cells, 20,212 um2.

Fresh clone
-----------

``make signoff`` ran from a fresh clone of ``e2a945d`` with an empty
``build/`` in 77 minutes. It rebuilt release 1.0 to its routed database,
the ECO layout of release 1.1 (the same DEF, byte for byte, as the checkout
of the release run), its views and hand-off, and the pair, and ran:

- the block's whole sign-off run, ``SIGNOFF PASS rsmp_eco: 30 passed``
  (the lock check has nothing to compare in a clone outside the project's
  workspace, and is N/A there), with the record check's 19 figures equal;
- the pair's checks, with the verdict that the pair has by design::

      PASS  placement    2 of 2 items passed, 0 s
      PASS  grid         7 of 7 items passed, 8 s
      PASS  routing      6 of 6 items passed, 12 s
      PASS  macros       7 of 7 items passed, 25 s
      PASS  lvs          7 of 7 items passed, 324 s
      PASS  drc          3 of 3 items passed, 1008 s
      PASS  goals        4 of 4 items passed, 0 s
      SIGNOFF PARTIAL rsmp_pair (not signed off): 7 passed; not run: lock, design, ...

- the four further draws of the deck (seeds 2 to 5), each ``drc`` passed,
  and the seam windows of run 013, the same 29 of 44 checked and the same
  15 never checked;
- the own checks: ``sclk`` skew 37.9 ps (mean 294.6 ps, max 315.7 ps),
  ``hclk`` 6.4 ps; outline ratio 2.200 at placement and on the ECO layout;
  views within 4.45 ps (SS), 3.07 ps (TT) and 2.52 ps (FF) of the block;
  the bus on the assembled pair, setup +420.5 / +421.0 ps and hold
  +195.0 / +195.0 ps at SS, setup +642.4 / +642.6 ps and hold
  +95.6 / +95.7 ps at FF (views / flat); the reset check 60 of 60 on the
  RTL and on the netlist; the scan check 64 of 64; the two-copy testbench
  37 of 37, latency 12 cycles in both copies.

After the release, ``scripts/seam_spacing.py`` (now part of ``make
pair-seam-only``) measured the pair's GDS of this clone, the nearest
shapes of the two copies across the seam that do not join::

    seam_spacing: M1: no shapes of the two copies within 0.5 um of each other; 0 shapes of copy 0 touch copy 1
    seam_spacing: M3: nearest 0.104 um at (22.761, 95.841); 0 shapes of copy 0 touch copy 1
    seam_spacing: M4: nearest 0.114 um at (19.803, 95.841); 0 shapes of copy 0 touch copy 1
    seam_spacing: M5: nearest 0.067 um at (25.524, 95.817); 49 shapes of copy 0 touch copy 1
    seam_spacing: M9: no shapes of the two copies within 0.5 um of each other; 38 shapes of copy 0 touch copy 1

M2 and M6 to M8 read as M1. The three nearest spots lie at the bus crossing,
in c2r9 just below the seam, a window that every draw of the deck checked
(run 013). The
script refuses a GDS that is not the pair of two copies (it was run on the
block's GDS, and stopped).

The pictures of the pair and the seam came out identical to
``doc/pair.png`` and ``doc/seam.png``. Every figure of the README's table
repeated.

Not checked
-----------

The pair runs only its layout and deck checks, so its port buffers,
budgets, timing, power and IR drop stay with the block's whole run above.
15 of the 44 seam windows were never seen by the deck in five draws
(``013-pair-assembly.rst``).
