Release 1.0
===========

Release 1.0 was built from commit ``4612ef0`` in a clean clone, with
``build/`` inside the clone::

    git clone REPOSITORY release && cd release && git checkout 4612ef0  # REPOSITORY: the project's repository
    make signoff THREADS=8 SIGNOFF_JOBS="-j 8 --record"
    make reports THREADS=8
    make handoff THREADS=8

``make signoff`` took 34 minutes and ended with ``signoff: 0 steps failed``.
``--record`` wrote the run's figures to ``runs/signoff.csv``, which is
committed after this run. The commits after ``4612ef0`` change only
documents, records and generated tables, so every stage of a build of the
release commit ``6897c96`` has the same inputs. The two ``--release`` runs and
a second ``make handoff`` were made at ``6897c96`` on this build, which
rebuilt nothing, and are recorded below.

Sign-off
--------

::

    OPEN  mutants      1 of 2 items passed, 321 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN ics_path (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

    OPEN  levels       0 of 1 items passed, 0 s
            fail ics_path: build/signoff/ics_path/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN ics_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Every check of both levels passes but the partition's mutants, and the top's
level check, which follows the partition's verdict. The top's own mutants
pass at 26 of 30 (86.7%) and 16 of 20 in control logic.

==============================  ============  ============
Figure                          ics_path      ics_top
==============================  ============  ============
setup slack, slow corner        +0.964 ns     +0.175 ns
hold slack, fast corner         +0.096 ns     +0.093 ns
clock latency (sign-off)        0.945 ns      3.417 ns
clock slew at registers, typ    49 ps         59 ps
static drop, worst rail         0.075%        0.789%
power at the workload           21.08 mW      124.84 mW
placed cells                    14,345        26,822
synthesized cells               11,847        17,757
die area                        561,421 um2   3,869,239 um2
DRC markers, LVS                0, clean      0, clean
line and branch coverage        100%, 100%    99.1%, 97.8%
mutants, all and control        80%, 85%      86.7%, 80%
==============================  ============  ============

The project's checks
--------------------

From the same ``make signoff`` and from ``make reports``
(``build/reports/summary.txt``)::

    flat timing: worst setup slack 0.174 ns          (slow corner)
    flat timing: worst hold slack 0.093 ns           (fast corner)
    clock: 12669 sinks, 26 of them macro pins; insertion 3.735 ns (limit 4.6)
    clock: skew 0.665 ns (limit 0.7), earliest 2.777 ns at u_path_11/u_delay_ram/u_macro/A_CLK
    clock trunk: PASS, 24 nets and 5938 um of wire at double width and spacing
    scan shift: PASS, 11 chains of 12868 flops in all, at 25 MHz
    xprop: PASS, no control output unknown after reset in the RTL or the netlist
    PASS utilization at floorplan: 52.0%
    em: PASS, worst 76.5% of the allowed density (VSS Metal1 link)      (ics_path)
    em: PASS, worst 99.9% of the allowed density (VDD Metal1 link)      (ics_top)
    ir: PASS, worst rail 1.077% of the supply at 1.25 times the workload against 2%
    bench: PASS, bist, bist_fault on the netlists

Static drop, from ``make reports``::

      level      power      VDD drop            VSS drop
      ics_path   21.08 mW   0.900 mV  0.075%    0.868 mV  0.072%
      ics_top   124.84 mW   6.950 mV  0.579%    9.470 mV  0.789%
      sum of both levels at 1.25 times the workload   0.818%   1.077%   (limit 2%)

The top's drop map from that run is ``doc/images/ics_top_ir_drop.png``.

Electromigration, derated to 20 years at 125 C from the kit's 11 years at
105 C with the assumed n = 2 and Ea = 0.9 eV, half of it allowed at 1.25
times the workload current::

    em ics_top:
      Metal1       0.1853 mA/um   99.9%   99.3%  VDD link (1187.33, 884.52) in fanout7181 (sg13g2_buf_1), 38.5 uA on 0.26 um
      Via1         0.0741 mA/cut  23.9%   26.8%  VSS via (2384.84, 11.34), 31.8 uA on 2 cuts
      TopMetal1    2.7796 mA/um   45.9%   41.8%  VDD link (2039.98, 1562.02) in u_path_10 (ics_path), 4.08 mA on 4.00 um
      TopVia2      1.8531 mA/cut  22.5%   19.4%  VDD via (2040.96, 1557.12), 5.33 mA on 16 cuts
      TopMetal2    2.9649 mA/um   35.9%   37.3%  VSS link (2288.66, 1604.12) in port VSS, 17.69 mA on 20.00 um
    em ics_path:
      Metal1       0.1853 mA/um   75.4%   76.5%  VSS link (529.62, 442.26) in _17212_ (sg13g2_a22oi_1), 29.5 uA on 0.26 um

The top's worst item has 0.1% of margin.

The report files that ``make reports`` wrote in the build's
``build/reports/`` are copied into ``runs/release-4/``, unchanged but for
the command line at the head of the scan report, which names the simulator
(``tools/README.rst`` does): the
electromigration tables of both levels by layer and supply
(``em_ics_top.rpt``, ``em_ics_path.rpt``), the drop of both levels
(``ir_drop.rpt``), the clock insertion and skew from the clk port with the
trunk's width and spacing read from the routed top (``clock.rpt``), the
bench's bist and bist_fault runs on the routed netlists (``bist.rpt``), the
scan shift through the eleven chains at 25 MHz with their lengths
(``scan_shift.rpt``), and the summary (``summary.txt``).

Hand-off
--------

``make handoff`` wrote both levels' views and ``build/handoff/MANIFEST``.
``make handoff-check`` timed each level in a plain timing session from the
hand-off netlist, SPEF and Liberty, once with the stand-alone SDC and once
with the project's own, in both modes at the slow and fast corners::

    PASS: ics_top, largest difference 2.2 ps (at most 5 ps)
    PASS: ics_path, largest difference 1.0 ps (at most 5 ps)

Run again at the release commit ``6897c96`` on the same build, ``make
handoff`` rebuilt nothing, and the manifest names that commit with the same
checksums as before, for example::

    2e42f9e2c420437e95eeb3af4b3b3d133552167d25688aac2348214c667ae82c    56886058  ics_top.gds    6897c96
    68e6bc01cd6b73fbdee4c0934ec77595b0f05cb84ab039d60746081facc91c76     3372300  ics_top.v      6897c96
    fc44e34cae3741f58b0069ce3fb0666555cf144c11fcc937d57ff7e38439bf78       93764  ics_path.lef   6897c96

Release bars
------------

At the release commit ``6897c96``, on the same build, ``signoff run
signoff/ics_path.toml --release`` and then the same for ics_top::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL ics_path (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

    FAIL  levels       0 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL ics_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The release bar allows no open item, so the partition's mutants, pending in
the sign-off run, fail it, and the top's level check follows. Every recorded
figure of both levels was within 2% of ``runs/signoff.csv``. Release 1.0 is
therefore not signed off.

Not checked
-----------

The stricter antenna deck and metal density were not run (TopMetal2 covers
60% of the die by construction, inside the kit's window). The typical corner
of the hand-off views was not compared against the project's SDC.

Continuous integration
----------------------

``.ci/run`` in a clean clone of the release commit ``6897c96``, with an
empty environment but PATH, PDK_ROOT and FLOW_HOME, ended with
``ci: all checks passed`` in 6 minutes 13 seconds.
