Power and electromigration
==========================

Fairhope-ICS runs from one 1.2 V supply. VDD and VSS enter the top through
five taps per rail on TopMetal2 along the north edge, spread over the die by
TopMetal2 and TopMetal1 straps, and reach every standard-cell row through
stacked vias onto Metal1 rails. Each path partition is fed from above, where
the top's TopMetal2 straps cross its TopMetal1 supply pins. The SRAMs' VDD!
and VDDARRAY! pins join VDD, and VSS! joins VSS.

Supply grid
-----------

Metal1 and Metal5 both run horizontally in this kit, so the rails cannot be
strapped on Metal5. Each level joins its Metal1 rails straight to vertical
TopMetal1 straps, with a stack of Via1 to TopVia1 at every crossing. Metal5
is used only to cross the vertical Metal4 supply pins of the SRAMs.

Path partition (``flow/ics_path/pdn.tcl``):

====================  =========  ========  ===========================================
Member                Layer      Width     Placement and joins
====================  =========  ========  ===========================================
rails                 Metal1     0.44 um   every row, following the cell rails
straps, supply pins   TopMetal1  4.0 um    33.6 um pitch a rail, offset 7.2 um, 22 a
                                           rail, the whole height of the partition
rail stacks           Via1 to    2 cuts    at every rail and strap crossing
                      TopVia1    a level
SRAM straps           Metal5     2.0 um    10 um pitch across the SRAM, 4 x 6 Via4 on
                                           each Metal4 pin, 1 x 4 TopVia1 to the straps
====================  =========  ========  ===========================================

Top (``flow/ics_top/pdn.tcl``):

=====================  =========  ========  ============================================
Member                 Layer      Width     Placement and joins
=====================  =========  ========  ============================================
taps                   TopMetal2  20 um     five a rail along the north edge, VDD and
                                            VSS in turn at a tenth of the die width
bus                    TopMetal2  16 um     one a rail just inside the north
                                            partitions, VDD nearer the edge
crossing straps        TopMetal2  20 um     67.2 um pitch a rail across the whole die,
                                            into the bus, onto every TopMetal1 below
middle-column straps   TopMetal1  4.8 um    24 a rail at 33.6 um pitch
column-end straps      TopMetal1  4.0 um    one of the far net at each end of the
                                            middle column (VSS west, VDD east)
margin straps          TopMetal1  3.6 um    two pairs over each outer margin's rows
rails and stacks       Metal1,    0.44 um,  as in the partition, in the top's own rows
                       vias       2 cuts
SRAM straps            Metal5     2.0 um    10 um pitch across each SRAM
=====================  =========  ========  ============================================

The middle column and the margins give 129.6 um of TopMetal1 a rail, against
the 120 um that the plan derived for the top's share of the drop at its first
estimate of 100 mW. The pitch, the column ends, the margin pairs and the
width of the TopMetal2 crossings were set by the electromigration trials
(``runs/em-3.rst``) rather than by the drop, which stays well inside the
top's 1.2%. The crossings cover 60% of the die on TopMetal2, above the kit's
minimum density of 25% and below its maximum of 70%. The partitions' TopMetal1 is not counted in that feed, because it
only reaches the top's logic through the TopMetal2 straps.

Static drop
-----------

Static drop scales with the current, so the statement of work's 2% at 1.25
times the peak load is 1.6% at the workload's own power. The drops of the two
levels add, and the budget is split between them as follows:

=========  =======  ========  ==============================================
Level      Share    At 1.2 V  Fed at
=========  =======  ========  ==============================================
top        1.2%     14.4 mV   the ten taps on the north edge
partition  0.4%     4.8 mV    the crossings of the top's TopMetal2 straps
=========  =======  ========  ==============================================

A partition's drop is computed with its feed points at the crossings, not
over its whole TopMetal1 pins. Fed over the whole pins, every strap would be
held at the supply along its length, and neither the strap's own drop nor its
current would show.

The feed points are taken from the routed top. ``flow/ics_path/power_sources.py``
finds the TopVia2 arrays that land on each copy, maps their centres into the
partition's frame by the copy's location and orientation, and writes
``signoff/ics_path.power.toml`` for the copy with the fewest TopVia2 cuts. It
stops if a point falls on no strap of its own net. Rerun the generator and commit its output whenever either level's grid
or the top's floorplan changes:

::

    python3 flow/ics_path/power_sources.py build/ics_top/final.def \
        build/ics_path/final.def ics_path signoff/ics_path.power.toml

On the current layouts the copy with the fewest cuts is u_path_10, fed at
239 points on VDD and 242 on VSS, on 11 crossings of each net spaced 67.2 um
apart over its 22 straps of each net.

Electromigration limits
-----------------------

The kit's DC limits are the DCCURRENTDENSITY values of its technology LEF, in
mA per um of drawn width for a wire and in mA per cut for a via. The flow's
copy of the LEF, which sign-off reads, and the copy in the PDK give the same
values. They also agree with the table of maximum current densities in the
IHP SG13G2 open source Process Specification, Rev. 1.2, section 2.15.

=========  ============  ============
Layer      Kit limit     Unit
=========  ============  ============
Metal1     1             mA/um
Metal2-5   2             mA/um
TopMetal1  15            mA/um
TopMetal2  16            mA/um
Via1-4     0.4           mA/cut
TopVia1    1.4           mA/cut
TopVia2    10            mA/cut
=========  ============  ============

The same section of the process specification gives a fixed current for
lines narrower than the per-width rule covers: 0.36 mA on Metal1 from 0.16 to
0.36 um, and 0.6 mA on Metal2 to Metal5 from 0.2 to 0.3 um. The check keeps
the LEF's per-width figure at every width, which is the stricter of the two
below those widths.

Reference conditions
~~~~~~~~~~~~~~~~~~~~

The process specification states the conditions of these limits in its
heading of section 2.15 and in Attachment A, measurement condition A.v. The
limits come from electromigration measurements made in process
qualification, and were estimated to give less than 0.01% failures in 11
years of operation at 105 C. The same entry names 20 years at 125 C for
another process variant (SG13RH), for which it gives no figures. The SG13G2
Layout Rules, Rev. 0.4, give no current limits and no reference conditions.

=================  ===============================
Condition          Value
=================  ===============================
temperature        105 C
lifetime           11 years
failure criterion  less than 0.01% failures
=================  ===============================

Derating
~~~~~~~~

The statement of work, in its section Targets, asks for a 125 C junction
over 20 years. Black's equation gives the time to a given failure fraction as
proportional to J^-n exp(Ea/kT). Holding the failure fraction at the kit's
0.01% and the metal at the junction temperature, the density that lasts 20
years at 125 C is the kit's limit times

::

    (11 / 20)^(1/n) x exp( Ea / (n k) x (1/398.15 K - 1/378.15 K) )

Neither kit document gives n or Ea. The check assumes n = 2, Black's
exponent for aluminium lines, and Ea = 0.9 eV, taken high because a higher
activation energy gives the lower limit at a junction hotter than 105 C. The
back end is aluminium (the process specification, section 1). With these
figures the lifetime term is 0.7416 and the temperature term 0.4997, so the
derating factor is 0.3706. With Ea = 0.7 eV it would be 0.4324, and with
n = 1 and Ea = 0.9 eV it would be 0.1374, so the verdict rests on these two
figures until the foundry gives them.

The check then allows half the derated limit at 1.25 times the workload's
current. At the workload's own current this leaves 14.8% of the kit's
figure.

=========  ============  =============  =============  ==================
Layer      Kit limit     Derated        Allowed        Solved current a
                                        (half)         member may carry
=========  ============  =============  =============  ==================
Metal1     1             0.3706         0.1853 mA/um   65 uA on a 0.44 um
                                                       rail
Metal2-5   2             0.7412         0.3706 mA/um
TopMetal1  15            5.559          2.780 mA/um    8.9 mA on a 4 um
                                                       strap, 20 mA on 9 um
TopMetal2  16            5.930          2.965 mA/um    47 mA on a tap,
                                                       38 mA on the bus
Via1-4     0.4           0.1482         0.0741 mA/cut  119 uA a 2-cut stack
TopVia1    1.4           0.5189         0.2594 mA/cut
TopVia2    10            3.706          1.853 mA/cut   47 mA on 32 cuts
=========  ============  =============  =============  ==================

The Metal1 rails are the tightest members of both levels. The plan's first
estimate of 83 mA a rail for the whole block, spread over five taps, uses about
a third of a tap's allowance.

Running the check
-----------------

The check reads the currents that sign-off's ir check leaves after a run of a
level (``build/signoff/LEVEL/ir/NET.current.csv``, in amperes for each wire
segment and via of the solver's network) and the layout that the run
exported (``build/signoff/LEVEL/layout/final.def``). Run it from the project's
root after a whole sign-off run of the level:

::

    make check-em LEVEL=ics_path
    make check-em LEVEL=ics_top

``EM_RUN`` points it at another sign-off output folder. The report is written
to ``build/checks/em/LEVEL.rpt``, and the lines that a run record quotes to
``build/checks/em/LEVEL.excerpt``. ``make reports`` runs the check on both
levels after it has made sure that their sign-off runs read the final
databases, and writes both excerpts together to
``build/reports/em_excerpt.txt`` (Design checks, section Release reports).

For each net the report lists every layer and via layer of the kit, with the
worst item of each kind, its current, its share of the allowed density, its
place and the shape that sets its width (a rail, a strap, a via or the
supply pin of a named cell). A layer that carries no supply current is
listed as such. A current file in which no row carries current fails the
check, as a missing one does.

The check finds the width of every segment in the special wiring of the DEF,
the vias' enclosures and the supply pins of the placed cells, SRAMs and
partitions, read from their LEF views. Where shapes overlap it takes the
widest at each point of the segment, and the narrowest of those along it. The
solver also joins the nodes inside one shape of a cell's supply pin by
slanted links, and the check gives such a link the narrower of the shapes at
its two ends. Each row's current is multiplied by 1.25 and compared with the
allowed density of its layer, and the report lists the worst item of each
layer and kind and the worst ten of the level.

A via row is given to the nearest placed via on its cut layer whose metal
lies within 6 um of both of its nodes. The rows of a via are summed and
divided by the cut count of the via's definition. The solver gives a via
that spans more than its node pitch one row a cut, and merges the nodes of
those rows with nearby nodes of the wires. The rows of the top's TopVia1 and
TopVia2 arrays therefore lie up to 4.3 um off their via's metal. In the run
under Results, the next via of every row lies at least 2.9 um farther off
than the one it is given.

At the top, the solver holds each partition as its abstract, whose only
supply shapes are the TopMetal1 pins. These pins are the partition's straps,
and the rows on them are judged on the pins, placed at the instance's
location and orientation. The rails, vias and cell pins inside a partition
carry no rows at the top. They are judged by the partition's own run.

The check fails when any item is over its allowed density, and also in each
of these cases:

* a current file is missing, or its columns are not the seven that the
  solver writes,
* a line cannot be read, or names a layer without a kit limit,
* a segment lies on no shape of its net, or a via row on no placed via,
* a placed via of the net has no row, which is how a file cut short shows.

The check was run on damaged copies of the top's inputs from the run under
Results, and of the partition's, to see that it fails:

=====================================================  ==============================================
Damaged input                                          Result
=====================================================  ==============================================
u_path_10 placed N instead of FN in the DEF            FAIL, 110 rows of each net on no metal
VDD currents cut after 100,000 of 152,058 rows         FAIL, 11,563 vias of VDD with no row
one TopVia2 row of VDD moved 30 um east                FAIL, 1 row of VDD on no metal
a VSS line with five fields                            FAIL, 5 fields, not 7
VSS currents missing                                   FAIL, cannot read the file
partition's VDD currents with every row set to 0       FAIL, none of its 81,066 rows carries current
=====================================================  ==============================================

Results
-------

The figures are from the whole sign-off of commit ``a5a2d44`` (``make
signoff`` and ``make reports`` in a clean clone, ``runs/release-5.rst``),
whose layout is that of release 1.0. The partition is fed at 239 VDD and 242
VSS crossing points of the top routed around it, as in section Static drop,
and the top at its ten taps, with each partition's current in the top's run.
The partition draws 22.95 mW in the workload run of its own testbench, or
19.1 mA a rail, and the top 132.34 mW with its partitions, or 110 mA a rail.
Percentages are of the allowed density at 1.25 times the workload's current.

Partition:

===========================  ==========  ==========  ============================
Item                         VDD         VSS         Worst place
===========================  ==========  ==========  ============================
IR drop                      0.084%      0.081%      against 0.4%
Metal1 pin links             75.6%       78.0%       VSS at (529.62, 442.26)
Metal1 rails                 74.4%       67.6%       VDD at (284.83, 438.48)
Via1 to Via4 stacks          18.9%       19.5%       VSS at (650.40, 177.66)
TopVia1                      5.4%        5.6%
Metal4 SRAM pins             1.5%        2.4%
Metal5 SRAM straps           1.6%        1.7%
TopMetal1 straps             0.8%        0.9%
verdict                      PASS                    worst 78.0%
===========================  ==========  ==========  ============================

Top:

===========================  ==========  ==========  ============================
Item                         VDD         VSS         Worst place
===========================  ==========  ==========  ============================
IR drop                      0.598%      0.814%      against 1.2%
Metal1 pin links             100.0%      100.6%      VSS at (1497.53, 881.24)
Metal1 rails                 72.2%       93.7%       VSS at (1598.05, 11.34)
Via1 to Via4 stacks          23.9%       26.8%       VSS at (2384.84, 11.34)
Metal4 SRAM pins             16.1%       24.8%
Metal5 SRAM straps           9.8%        11.9%
TopVia1                      10.7%       11.4%
TopMetal1 straps and pins    48.7%       44.5%       VDD at (2039.98, 1562.02)
TopVia2                      23.9%       20.8%       VDD at (2040.96, 1557.12)
TopMetal2                    38.2%       39.6%       VSS at (2288.66, 1604.12)
verdict                      FAIL                    one item, 100.6%
===========================  ==========  ==========  ============================

The worst items of both levels are links inside cell pins, across the
0.23 to 0.26 um finger of the pin. The cells themselves draw little (the
top's worst VDD item, ``fanout7181``, is a sg13g2_buf_1). The current on
such a link is rail current, because the solver joins every node of a cell's
pin through the cell's terminal, so part of the rail's current runs through
the pin in its network. The link is still judged by the width that carries
it in the solver's network, as every other row is, so about 38.5 uA of
solved current is the most that a rail may carry where it passes through a
pin. The top's worst items lie in a row of correlator flip-flops at
(1497.5, 881.2) and beside the partitions' latency pads in the middle of the
die. With the partition's own workload (22.95 mW, against 21.08 mW from its
share of the top's workload before) they rose from 99.3% and 99.9% to
100.6% and 100.0%, and the top fails by one item. How the top got to 99.9%
is in ``runs/em-3.rst``: trees and roots of at most eight times drive, tree
buffers kept off each other's rails, strap pairs over the margins, straps at
the column ends, column straps at 33.6 um, no logic in the rows between the
partitions and the die edge, and TopMetal2 crossings of 20 um at 67.2 um.
The trials against the last item are in ``runs/em-4.rst``. Six cuts a level
in the rail stacks cleared it (81.3%), but the top's global route then gave
up the clock trunk's double-width rule; narrowing the stacks again along the
trunk's path kept the rule, but the items moved with the placement to new
cells (up to 145.7%), or the repair at global route no longer converged.
The item stays open in ``signoff/pending``.

Static drop of both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make report-ir`` takes each rail's worst drop at the workload from the
voltages of every cell's supply pin in each level's sign-off run, adds the
two levels and scales the sum to 1.25 times the workload. The partition's run
holds each of its feed points at the supply, so its drop is counted from the
top's voltage at the TopVia2 arrays over the copy. The report adds the top's
worst drop anywhere on the die, which is at least its drop at any of those
arrays, so the sum bounds the drop of every cell in a partition. The top's
own cells see only the top's share. The figures below are from the same
runs:

=====================  ==========  ==================  ==================
Level                  Power       VDD                 VSS
=====================  ==========  ==================  ==================
partition              22.95 mW    1.004 mV, 0.084%    0.970 mV, 0.081%
top                    132.34 mW   7.174 mV, 0.598%    9.763 mV, 0.814%
sum                                8.178 mV, 0.682%    10.733 mV, 0.894%
sum at 1.25 times                  10.223 mV, 0.852%   13.416 mV, 1.118%
limit                              24.0 mV, 2%         24.0 mV, 2%
=====================  ==========  ==================  ==================

Both rails pass, VSS with 0.88% of the supply to spare. The partition's
worst drops lie at its west edge in the correlator on VDD (13.49, 196.07) and
in a clock buffer on VSS (663.54, 177.35). The top's worst lie in the south rows
under u_path_11, the rows farthest from the north taps, at a clock tree
buffer on VDD (1880.12, 14.67) and a repair buffer on VSS (1992.95, 11.59).

.. image:: images/ics_top_ir_drop.png
   :alt: Static drop of the top at the workload, VDD and VSS

The map is the top's worst drop in each 10 um square from the run of ``a5a2d44``,
drawn by ``make report-ir IR_MAP_PNG=doc/images/ics_top_ir_drop.png``. The
partitions and SRAMs are outlined and left empty, since the top's run sees
each only at its supply pins.

Open items
----------

* n and Ea of Black's equation are assumed (n = 2, Ea = 0.9 eV). The foundry's
  figures are needed, and the derating stays open until they are in.
* The top fails by one item at 100.6% (``signoff/pending``, row em-top).
  Any change to its clock tree or placement must be judged again with the
  partitions' current in the run (``signoff run ... --only levels,power,ir``).
  Without the levels group the partitions count with no power.
* The top's run sees a partition only through its TopMetal1 pins. The
  partition's own run is fed as the copy with the fewest TopVia2 cuts is, so
  the other copies' feed is not judged on its own.
* The workload's power is taken at the typical corner, where sign-off
  computes it. Leakage is 3.4 uW of the partition's 22.95 mW there, and the
  kit's 125 C Liberty at 1.35 V leaks about eight times as much, so the hot
  junction adds about 0.1% to the current.
