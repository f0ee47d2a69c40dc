Release 2.0
===========

Release 2.0 is the base-layer release: the receive clip flags of release 1.1
in the RTL, VERSION at 0x00C with its eight revision cells, and spare groups
at both levels (``spares-1.rst``), on the floorplan, pins, supply grid, clock
trunk and outline of release 1.0. It was built from commit ``f8d6c5f`` in a
clean clone of the project's repository (``REPOSITORY`` below), with
``build/`` inside the clone. The sign-off run's ``--record`` rows were
committed as ``c16039f``, which changes only records, and the same build
was then checked out at that commit for the release bars, the reports, the
hand-off, the pictures and the generated tables. The commands::

    git clone REPOSITORY release && cd release && git checkout f8d6c5f  # REPOSITORY: the project's repository
    make signoff THREADS=8 SIGNOFF_JOBS="-j 8 --record"
    git checkout c16039f      # adds the rows that --record wrote
    for config in ics_path ics_top; do
        signoff run signoff/$config.toml --release -j 8 --out build/signoff/release-$config
    done
    make reports THREADS=8
    make handoff THREADS=8
    make readme-picture THREADS=8
    make check-base-layers THREADS=8
    make doc-tables RUN=release-9 RUN_COMMIT=f8d6c5f THREADS=8
    make check-antenna-strict LEVEL=ics_top THREADS=2
    make check-density LEVEL=ics_top THREADS=2

``make signoff`` took 21 minutes (21:22 to 21:44 UTC on 2026-12-21) and ended with ``signoff: 0 steps
failed``.

Two earlier clean-clone builds are not the release:

- ``986f78c``: while its ``make signoff`` ran the top's sign-off, ``make
  readme-picture`` was started in the same build with another ``THREADS``.
  Every stage records its command, thread count included, so make built
  both levels again under the running sign-off, and the floorplan check of
  the same ``make signoff`` built them once more. Every run passed, and the
  final files came out the same, but its sign-off read files that were being
  written again. Its ``--record`` rows were committed as ``ca7877d``.
- ``cc55698``: ``make signoff`` passed in 28 minutes with ``signoff: 0 steps
  failed``, and the release bars passed at both levels (198 and 446 s). The
  generated tables of the integration guide then showed that 233 of the
  top's 264 signal pins had moved along their edges from their release 1.0
  places, so the top would not drop into a chip in place of 1.x. The pins
  are now held at those places (``spares-1.rst``, section The top's pins),
  and the top was laid out again. The partition of that build is the one of
  this release, to the bit.

Base layers
-----------

The final databases of both levels, which a metal-only ECO must rebuild
exactly before it starts (``make check-base-layers``, which reads
``release-9/base-layers.sha256``). The tools that built them are listed in
``tools/README.rst``::

    a72b9ece711658c8d59bb818cb2eddcf9ef36eafe61f4e5373e31d977d1c75a2  ics_path/final.gds
    35755f1caad6e594ccf76c4ea61d1cd336970f299eea66a9b73ab58b19329a3e  ics_path/final.def
    4fb6c72d8556dea8b769c0777308a27252ed6e399f131b514a5d70ce62b4e9f0  ics_top/final.gds
    8beb1218f6f5fb42a4f04f9dd2cf41934e8e26222723ee61053ffe913e67e411  ics_top/final.def

The working build of ``f8d6c5f`` gave the same four files, and the
partition's are those of the two earlier clean builds. ``make
check-base-layers`` passed on this build, and failed on a copy whose top DEF
had one spare gate moved by one site (``ics_top/final.def: FAILED``) and on
one without the partition's GDS.

Sign-off
--------

::

    SIGNOFF PASS ics_path: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ics_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: 0 steps failed

The gate simulation of the synthesized and routed netlists at the top ran
every bench run, the VERSION runs among them, from three random starts and
all ones (24 of 24 items), so both netlists read VERSION as 0x0000_0200 with
the revision cells connected. The equivalence check compared each routed
netlist, spare flops and all, with its synthesized one with scan_en held at
0 (6 of 6 items at each level).

The project's checks
--------------------

From the same ``make signoff``::

    flat timing: worst setup slack 0.489 ns (slow), worst hold slack 0.006 ns (fast): PASS
    clock: 12820 sinks, 26 of them macro pins; insertion 3.643 ns (limit 4.6)
    clock: skew 0.533 ns (limit 0.7), earliest 2.814 ns at u_path_01/u_delay_ram/u_macro/A_CLK
    clock trunk: PASS, 22 nets and 5821 um of wire at double width and spacing
    scan shift: PASS, 11 chains of 13021 flops in all, at 25 MHz
    xprop: PASS, no control output unknown after reset in the RTL or the netlist
    check: ics_path 12 of 12 items pass
    check: ics_top 18 of 18 items pass
    spares: ics_path 6 of 6 items pass, PASS
    spares: ics_top 6 of 6 items pass, PASS
    selftest: PASS (ics_path: group 020 removed, 229.2 um; ics_top: group 059 removed, 317.6 um)
    em: PASS, worst 81.2% of the allowed density (VDD Metal1 wire)
    em: PASS, worst 89.6% of the allowed density (VSS Metal1 wire)
    ir: PASS, worst rail 1.134% of the supply at 1.25 times the workload against 2%
    bench: PASS, bist, bist_fault on the netlists

The flat timing's worst hold at the fast corner, 6 ps, is at the output port
out0_q[10]: its port register is clocked 0.24 ns before the mean arrival
from which the output's hold budget of 0 ns counts, and its output buffer
brings the data to the port 6 ps after that edge. It passes, but it is the
thinnest margin of this release; release 1.1 read 0.093 ns there. Every
other bus between the levels holds with 0.21 ns or more
(``release-9/flat_timing_fast.rpt``).

The scan chains are 1,199 flops in each partition chain, 1,601 in each clk
chain of the top and 227 in the pclk chain, spare flops included. The spare
check's reports are copied as ``release-9/spares_ics_path.rpt`` and
``release-9/spares_ics_top.rpt``; the top's 67 spare flops hang on the
ungated clk tree (65) and the pclk tree (2), each with its domain's reset,
and one of them was sized up to sg13g2_sdfrbpq_2 by repair. The top's pins
all stand where release 1.0 has them (266 of 266 alike in the DEF).

On the drop run's own currents, recorded and not judged::

    em: RECORDED, worst 91.4% of the allowed density (VSS Metal1 link) (recorded only)
    em: RECORDED, 6 items of VSS over, worst 127.2% of the allowed density (VSS Metal1 link) (recorded only)

That reading stays in ``signoff/pending`` (row em-top) as a tool item. Of
the fingers, which no item judges, the top's worst is a clock tree buffer
(sg13g2_buf_8) at 141.1% of the allowed density with its whole current in
its narrowest finger and 23.5% split evenly, and the partition's clock root
buffer (sg13g2_buf_16) 129.1% and 10.8%.

Against release 1.1
-------------------

Release 1.1 from ``release-8.rst`` (the ECO's top and the unchanged
partition), release 2.0 from this build:

=========================================  ==============  ==============
Figure                                     Release 1.1     Release 2.0
=========================================  ==============  ==============
setup slack, top (sign-off)                +0.174 ns       +0.476 ns
hold slack, top (sign-off)                 +0.093 ns       +0.089 ns
setup slack, partition (sign-off)          +0.964 ns       +0.985 ns
hold slack, partition (sign-off)           +0.096 ns       +0.098 ns
flat timing, setup (slow) and hold (fast)  +0.172, +0.093  +0.489, +0.006
clock skew over both levels                0.663 ns        0.533 ns
clock insertion                            3.733 ns        3.643 ns
placed cells, top                          26,901          26,385
placed cells, top, without spares          26,901          25,447
placed cells, partition                    14,345          14,036
placed cells, partition, without spares    14,345          13,742
power at the workload, top with partitions 132.6 mW        133.0 mW
power at the workload, partition           22.9 mW         23.1 mW
static drop of both levels at 1.25 times   1.119%          1.134%
electromigration, judged                   92.2% top,      89.6% top,
                                           54.0% partition 81.2% partition
electromigration, drop-run currents        100.7% top,     127.2% top,
                                           78.0% partition 91.4% partition
wire length, top                           2,577,510 um    2,400,120 um
wire length, partition                     610,663 um      611,793 um
=========================================  ==============  ==============

The top's setup slack rose by 0.30 ns. The crossbar's three-input add, which
set release 1.1's slack at +0.175 ns, meets with more than 1 ns across the
hierarchy in this build's flat timing. The top's own hold lost 4 ps, and the
flat hold into an output port is the weak figure above. The skew gained
130 ps of margin (``spares-1.rst``, section Clock skew). The partition's
judged electromigration rose from 54.0% to 81.2% on a VDD rail row of the
correlator, and the top's drop-run reading from 100.7% to 127.2% at a spare
multiplexer's finger in the south rows; the judged figures are within the
limit.

The reports are copied into ``release-9/``.

Release bars
------------

::

    SIGNOFF PASS ics_path: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ics_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs took 183 and 475 seconds, at ``c16039f``.

Hand-off
--------

``make handoff`` wrote the views of both levels from the release 2.0
databases, with the manifest, and timed each level from the hand-off files
alone::

    PASS: ics_top, largest difference 1.9 ps (at most 5 ps)
    PASS: ics_path, largest difference 0.6 ps (at most 5 ps)
    handoff: 19 views in build/handoff

The manifest is copied as ``release-9/MANIFEST``. ``make doc-tables
RUN=release-9 RUN_COMMIT=f8d6c5f THREADS=8`` then wrote the generated
sections of the constraints and integration documents from this build; the
pin table of the integration guide came out as release 1.1's.
``make readme-picture`` drew the README's pictures from this build's GDS.

Kit decks
---------

The kit's stricter antenna deck and its density deck ran on this build's
merged top GDS, and on the partition's GDS of the first clean build of
``986f78c``, whose checksum is this build's (``release-9/antenna_strict_*.rpt``,
``release-9/density_*.rpt``)::

    kit deck: PASS, antenna-strict on ics_top, 0 markers judged
    kit deck: PASS, density on ics_top, 0 markers judged, 99 minimum-density markers left to the chip's fill
    kit deck: PASS, antenna-strict on ics_path, 0 markers judged
    kit deck: PASS, density on ics_path, 0 markers judged, 8 minimum-density markers left to the chip's fill

Continuous integration
----------------------

``.ci/run`` in a clean clone of ``f8d6c5f`` with an empty HOME ended with
``ci: all checks passed`` in 8 minutes 8 seconds (21:22 to 21:31 UTC),
beside this build's ``make signoff``. It passed in clean clones of
``986f78c`` (11 minutes 58 seconds) and of ``8c5bf5d``, which adds this
record (8 minutes 27 seconds, with nothing else running).

Not run
-------

The kit's own DRC and LVS decks were not run on the 2.0 GDS; the sign-off
command's DRC and LVS passed on it. No metal-only ECO has been made on
release 2.0 yet, so the ECO flow's start step against these checksums has
not run on a real fix; ``make check-base-layers`` is that step's check.
