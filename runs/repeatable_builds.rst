Repeatable builds
=================

Two builds of one commit should give the same database at every stage.
``release-5`` and ``release-6`` did so in the base outline, and in the narrow
outline through legalization (``6_legal.odb`` identical byte for byte, and
its stamp too). Then the narrow placement stage (``flow/resize.tcl``) logged
only two lines that differ:

.. code-block:: text

   release-5  [INFO DPL-0020] Mirrored 27005 instances
              [INFO DPL-0022] HPWL after           4284835.4 u
   release-6  [INFO DPL-0020] Mirrored 27009 instances
              [INFO DPL-0022] HPWL after           4284835.6 u

Every line before them, the thread count (7) included, is the same in both
logs. The two placed DEFs differ in the orientation of 10 cells, which are
flops and ``a22oi`` gates of the slot state in the jitter buffers of channels
0, 1 and 6. Every later stage of the narrow outline differs from there on.
All runs below used OpenROAD 26Q2 and Yosys 0.69.

Cause
-----

We ran the placement stage twice from ``release-6``'s narrow ``6_legal.odb``,
with 3 threads each and a copy of the script that also writes the database
just before ``optimize_mirroring`` (runs ``mirror-trial-1`` and
``mirror-trial-2``). The two databases before mirroring were identical, and
so were their DEFs, but the runs mirrored 27,004 and 27,005 cells. The
placed database of ``mirror-trial-2`` is byte for byte the one of
``release-5``, which had 7 threads. So the thread count does not change
the database before the mirroring, and the mirroring does not repeat from
one input.

``optimize_mirroring`` alone, read from that database in a new process,
gave 27,007 cells and HPWL 4,284,825.6 um, with the same DEF every time. It
was run 8 times with 1 thread, 8 times with 3 threads and 5 times without
address randomization (run ``mirror-alone``). In run ``mirror-heap``, Tcl
first allocated and freed strings of one size, and only then read the
database. Three of eight such heap layouts changed the result:

.. list-table::
   :header-rows: 1

   * - Freed before reading, run ``mirror-heap``
     - Cells mirrored
     - DEF after mirroring
   * - 1 kB or 8 kB x 500 or 5,000, 30 kB x 500
     - 27,007
     - as ``mirror-alone``
   * - 30 kB x 5,000
     - 27,009
     - the same as ``release-6``
   * - 100 kB x 500
     - 27,005
     - the same as ``release-5``
   * - 100 kB x 5,000
     - 27,007
     - other cells mirrored

The result therefore depends on where the database objects lie in memory.
In the flow, that layout is what the repair before the mirroring leaves,
and it changes from run to run. The base outline was not sensitive. The
same eight layouts all gave ``release-6``'s 27,333 cells and DEF there
(run ``mirror-trial-base`` for its database before mirroring), which fits
the base's repeating in both releases.

Fix
---

The placement stage no longer calls ``optimize_mirroring``. It makes the
same search itself, in name order. A cell that is placed (not fixed) and
may be mirrored about Y is flipped when that shortens the x extent of its
signal nets. Pins count at the mean of their shapes, as in DPL's HPWL
figure, and ports count at their centers. Passes repeat until one flips
nothing. Each pin's offset in the mirror image is measured once per master
on a cell that is flipped and flipped back, because the shapes' mean rounds
differently there. A first version derived the offset from the cell's width
and ended 2.6 um away from the HPWL that was measured afresh. The stage
logs one line:

.. code-block:: text

   narrow  Mirrored 23776 cells in 6 passes, HPWL 4350169.6 um before, 4280806.3 um after
   base    Mirrored 23988 cells in 6 passes, HPWL 4584094.5 um before, 4515733.1 um after

The figure before mirroring equals DPL-0021 of the old stage in both
outlines. The figure after it was checked on the narrow outline by a fresh
measurement of the result. Under the eight heap layouts of ``mirror-heap``,
the new search gave one DEF, which is also the placed DEF of the stage runs
below (run ``mirror-heap-name-order``). The search takes about 30 s.

Results
-------

Stage runs from ``release-6``'s ``6_legal.odb``, each with 3 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Mirroring
     - Cells mirrored
     - HPWL after (um)
     - Setup WNS (ns)
     - ``7_place.odb`` (sha256)
   * - ``release-5``, narrow (7 threads)
     - ``optimize_mirroring``
     - 27,005
     - 4,284,835.4
     - 0.004
     - ``84ed6fbc0b2334b7``
   * - ``release-6``, narrow (7 threads)
     - ``optimize_mirroring``
     - 27,009
     - 4,284,835.6
     - 0.004
     - ``d0d24021330e90cf``
   * - ``mirror-trial-1``, narrow
     - ``optimize_mirroring``
     - 27,004
     - 4,284,840.4
     - 0.004
     - ``66140445e020fb37``
   * - ``mirror-trial-2``, narrow
     - ``optimize_mirroring``
     - 27,005
     - 4,284,835.4
     - 0.004
     - ``84ed6fbc0b2334b7``
   * - ``repeat-narrow-1`` and ``-2``
     - name order
     - 23,776
     - 4,280,806.3
     - 0.003
     - ``aca41e3c974da622``, both
   * - ``release-6`` and ``mirror-trial-base``, base
     - ``optimize_mirroring``
     - 27,333
     - 4,519,248.9
     - 0.066
     - ``be0c8fada0de78d9``, both
   * - ``repeat-base-1`` and ``-2``
     - name order
     - 23,988
     - 4,515,733.1
     - 0.066
     - ``0c4201bd26f0c7a0``, both

Both repeated pairs also wrote the same DEF, log and reports. Two more
builds went through make in their own build folders (runs ``make-repeat-1``
and ``make-repeat-2``, 3 threads). Each ran ``make flow-synth`` and then
``make flow-place`` for both outlines, from ``release-6``'s legalized
databases. ``make compare-builds`` on the two folders printed:

.. code-block:: text

   synth                  7e74250264337c5b 7e74250264337c5b same     same
   base/6_legal           863bc0a0b67c0306 863bc0a0b67c0306 no stamp same
   base/7_place           0c4201bd26f0c7a0 0c4201bd26f0c7a0 same     same
   narrow/6_legal         e8c085887fa57891 e8c085887fa57891 no stamp same
   narrow/7_place         aca41e3c974da622 aca41e3c974da622 same     same
   PASS: 5 stages the same

The new search ends 0.09% shorter in the narrow outline and 0.08% shorter
in the base. Hold before the clock tree reads -0.370 ns in the base where
``release-6`` read -0.357, and the clock stage repairs hold later.

Databases and checksums
-----------------------

The ``.odb`` files repeat byte for byte whenever their content does. Two
examples are ``mirror-trial-2`` against ``release-5`` (another folder and
another thread count) and every stage through legalization in both
releases. In every run here, a database that differed came with a DEF
that differed. So
``make compare-builds`` takes the sha256 of each stage's database as its
checksum, and no canonical dump is needed. It compares synthesis and then
each outline's stages in flow order. For each stage it says whether the
stamps' input hashes and settings were also the same, so that a stage that
differs from the same inputs stands out. It fails on any difference or
missing database. On the two releases it names the stage that this record
is about:

.. code-block:: text

   narrow/6_legal         e8c085887fa57891 e8c085887fa57891 same     same
   narrow/7_place         84ed6fbc0b2334b7 d0d24021330e90cf same     differs
   first stage that differs: base/9_eco4 (only in build B, inputs differ)
   first stage that differs: narrow/7_place (differs, from the same inputs)
   FAIL: 11 of 31 stages differ

The base outline of ``release-5`` has no fourth-round database, since that
round crashed. ``make compare-builds-case`` links a copy of the build and mirrors one cell
of one stage's database in it. The comparison then fails and names that
stage. On a copy of ``release-6``'s narrow build with ``7_place`` altered,
it printed ``first stage that differs: narrow/7_place (differs, from the
same inputs)``, and with ``6_legal`` altered, as CI runs it, it named
``narrow/6_legal``. ``make test`` itself was not run.

Synthesis
---------

Synthesis repeats as well. Two runs in one checkout with 3 threads (runs
``synth-repeat-1`` and ``-2``) wrote identical files, the netlist included,
and so did the synthesis of ``make-repeat-1`` and ``-2``.
Their ``1_synth.odb`` is the same file as ``release-5``'s and
``release-6``'s. Those two releases' netlists differ in 48,820 diff lines,
all of them ``src`` attributes that name the checkout's folder. With those
lines dropped, the netlists of ``release-5``, ``release-6`` and
``synth-repeat-1`` are identical. The database leaves the attributes out,
so they change nothing downstream, and the floorplan stage, whose stamp
holds the database's hash, does not even run again. The netlist was left as
it is, since sign-off reads it.

Not checked
-----------

- The new stage was run with 3 threads, not with the release's 7. The
  mirroring is plain Tcl and uses no threads, and the steps before it gave
  the same database with 3 and 7 threads.
- No stage after placement was run. Both outlines' placed databases now
  differ from ``release-6``'s, so every later figure of that release
  belongs to the old placement until the flow is run again.
- The clock tree, routing and ECO stages were not checked for the same
  fault. The base outline repeated through the third ECO round in both
  releases.
