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
                                            partitions, VDD nearer the edge, 6 um
                                            apart (the kit's rule TM2.bR asks 5 um
                                            beside a line over 5 um wide), the
                                            VDD bus cut 50 um wide where each VSS
                                            tap passes it (15 um either side)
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

Each VSS tap passes through the VDD bus to reach its own, so the VDD bus is
cut there, with no TopVia2 under the gap. The gap is set on its own
(``supply_tap_clearance`` in ``flow/ics_top/settings.tcl``) at 15 um either
side of the 20 um tap, 50 um in all, so the five gaps take 250 um of the
VDD bus. The drop and electromigration results below were measured with
that gap at every release, so it is kept as built. A narrower gap would give
the VDD bus more TopVia2 landings, and needs new drop and electromigration
runs. The clock trunk's root buffers have an offset of their own
(``clock_root_offset``), which does not move the bus.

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

The check reads what sign-off's drop run leaves after a whole run of a
level, in ``build/signoff/LEVEL``: the run's script for each supply net
(``ir/NET.tcl``), which records each instance's power, the layers'
resistances, the supply voltage and the sources, the currents that it
solved (``ir/NET.current.csv``, in amperes for each wire segment and via of
the solver's network), the layout that the run exported
(``layout/final.def``) and the power group's table of cells
(``power/instances.tsv``). Run it from the project's root after a whole
sign-off run of the level:

::

    make check-em LEVEL=ics_path
    make check-em LEVEL=ics_top

``EM_RUN`` points it at another sign-off output folder. The report is written
to ``build/checks/em/LEVEL.rpt``, and the lines that a run record quotes to
``build/checks/em/LEVEL.excerpt``. ``make reports`` runs the check on both
levels after it has made sure that their sign-off runs read the final
databases, and writes the excerpts together to
``build/reports/em_excerpt.txt`` (Design checks, section Release reports).

Each supply pin as its rail
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop run's solver gives each rectangle of a cell's supply pin a node of
its own and joins all of them to one node of the cell at a fixed 0.001 ohm.
The kit's cells draw a supply pin as a rectangle across the cell on the rail
and fingers that rise from it to the transistors, and the fingers meet only
through the rail. In the solver's network the cell therefore joins its
fingers at almost no resistance beside its stretch of rail (about 5 ohm
under a 16.8 um flip-flop), and part of the rail's current runs out through
one finger and back through another, which no metal of the cell carries.
``runs/em-5.rst`` traces one such item.

The check therefore solves each supply net again in OpenROAD
(``checks/em_solve.tcl``) on the drop run's recorded inputs, twice:

1. with the kit's cell abstracts. The current file must equal the run's to
   the byte, which shows that the inputs are read as the run used them; a
   difference fails the check.
2. with abstracts in which each supply pin keeps only its rectangles across
   the whole cell, its rail (``checks/rail_pins.py``, written into the
   check's build folder). A cell's current then enters its rail, and the
   rail carries all of the rail's current. A supply pin with no rectangle
   across its cell fails the check.

The four solves of a level run side by side on one thread each, about 80 s
for the top and 35 s for the partition in all. The check judges the
currents of the second solve. It also judges the drop
run's own currents by the same rules and writes them to
``build/checks/em/LEVEL/drop.rpt``, where items over the limit are recorded
without failing the check; anything in them that cannot be read still fails
it.

The fingers carry their own cell's current alone and are the cell library's
metal. The check does not judge them. The report lists the five worst
supply pins with two figures: the cell's whole current through its narrowest
finger, a bound for every finger, and the current split evenly over the
pin's fingers.

The check finds the width of every segment in the special wiring of the DEF,
the vias' enclosures and the supply pins of the placed cells, SRAMs and
partitions, read from the same LEF views as the solve. Where shapes overlap it
takes the widest at each point of the segment, and the narrowest of those
along it. The solver also joins the nodes inside one shape of a supply pin by
slanted links, and the check gives such a link the narrower of the shapes at
its two ends. Each row's current is multiplied by 1.25 and compared with the
allowed density of its layer, and the report lists the worst item of each
layer and kind and the worst ten of the level.

A via row is given to the nearest placed via on its cut layer whose metal
lies within 6 um of both of its nodes. The rows of a via are summed and
divided by the cut count of the via's definition. The solver gives a via
that spans more than its node pitch one row a cut, and merges the nodes of
those rows with nearby nodes of the wires. In run release-1 the rows of the
top's TopVia1 and TopVia2 arrays lay up to 4.3 um off their via's metal, and
the next via of every row at least 2.9 um farther off than the one it was
given. These two distances were not measured in later runs.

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
* a placed via of the net has no row, which is how a file cut short shows,
* the drop run's script does not record a power, resistance, voltage or
  source list, or names an instance that the layout lacks,
* a solve writes no current file, or the solve with the kit's abstracts does
  not give the run's currents,
* a supply pin of the kit's cells has no rectangle across its cell,
* the power group's table lacks its instance, cell or total columns.

The check was run on damaged copies of the top's inputs from the run of
release 1.0's layout in ``runs/release-5.rst``, and of the partition's, to
see that it fails. The first six judged the drop run's currents alone,
before the check solved the rails again; the last five are from
``runs/em-5.rst``:

=====================================================  ==============================================
Damaged input                                          Result
=====================================================  ==============================================
u_path_10 placed N instead of FN in the DEF            FAIL, 110 rows of each net on no metal
VDD currents cut after 100,000 of 152,058 rows         FAIL, 11,563 vias of VDD with no row
one TopVia2 row of VDD moved 30 um east                FAIL, 1 row of VDD on no metal
a VSS line with five fields                            FAIL, 5 fields, not 7
VSS currents missing                                   FAIL, cannot read the file
partition's VDD currents with every row set to 0       FAIL, none of its 81,066 rows carries current
sg13g2_buf_1's VDD rail shape starting at 0.2 um       FAIL, 1 supply pins have no shape across the
                                                       cell
partition's VSS current file with one row set to 1 mA  FAIL, the solve of VSS with the kit's abstracts
                                                       does not give the run's currents
partition's VDD drop script without its sources        FAIL, records no sources
``instances.tsv`` with ``total_w`` renamed             FAIL, no instance, cell and total_w columns
recorded reading with its VSS current file missing     FAIL, cannot read the file
=====================================================  ==============================================

Results
-------

Release 3.0.1
~~~~~~~~~~~~~

Release 3.0.1 is release 3.0 with the supply bus's rails 6 um apart, not
4 um: the VDD rail 2 um and the VSS rail 4 um lower, with their TopVia2
landings, and the taps longer by as much. Cells, signal wires and the
partition are release 3.0's. Its figures are from ``make signoff`` and
``make reports`` in a clean clone of ``58657c3`` (run release-12). The power
is release 3.0's, 133.07 mW with the partitions and 23.07 mW a partition.
The drop of both levels at 1.25 times the workload is 0.993% (VSS), against
0.992% at release 3.0, and the top's own 0.58% on VDD and 0.70% on VSS, as
before. Percentages are of the allowed density at 1.25 times the workload's
current:

===========================  ==============  ==============
Item                         Top, judged     Top, recorded
===========================  ==============  ==============
Metal1 rails and links       84.0% VSS       131.8% VSS link
Via1 to Via4 stacks          31.8%           31.9%
Metal4 SRAM pins             25.2%           25.2%
Metal5 SRAM straps           11.9%           11.9%
TopVia1                      11.6%           11.6%
TopMetal1                    57.6%           57.6%
TopVia2                      22.9%           22.9%
TopMetal2                    40.4%           40.4%
verdict                      PASS            2 items over
===========================  ==============  ==============

The judged worst is the same VSS rail segment as at release 3.0. TopMetal1
rises from 49.0% to 57.6% in the same member as at release 3.0, a link of
u_path_10's VDD pin below the bus's TopVia2 at x = 2,040.96 um, now at
y = 1,560.02 um, which carries 5.12 mA against 4.36 mA before. The fingers
read as at release 3.0 (below), and the partition is release 2.0's, with its
figures below.

Release 3.0
~~~~~~~~~~~

Release 3.0 lays the top out again on the supply grid, the 50 um gaps and
the taps of release 2.0, with the partition of release 2.0 to the bit. Its
figures are from ``make signoff`` and ``make reports`` in a clean clone of
``c2f5401`` (run release-11). The partition draws 23.07 mW, as before, and
the top 133.07 mW with its partitions at the workload. Percentages are of
the allowed density at 1.25 times the workload's current:

===========================  ==============  ==============
Item                         Top, judged     Top, recorded
===========================  ==============  ==============
Metal1 rails and links       84.0% VSS       131.9% VSS link
Via1 to Via4 stacks          31.8%           31.9%
Metal4 SRAM pins             25.1%           25.1%
Metal5 SRAM straps           12.0%           12.0%
TopVia1                      11.6%           11.6%
TopMetal1                    49.0%           49.0%
TopVia2                      24.0%           24.0%
TopMetal2                    39.8%           39.8%
verdict                      PASS            2 items over
===========================  ==============  ==============

The judged worst is a VSS rail segment at (1,599.36, 11.34) um with 54.8 uA,
in the rows between u_path_11 and the south die edge beside the middle
column's last VSS strap. Those rows are fed only at the margins and the
middle column, so the layout flow pulls every sg13g2_buf_8 of the clock tree
that stands farther than a strap pitch from a TopMetal1 strap along its row
past the nearest strap before it spreads the tree's buffers apart
(``runs/reset-views-1.rst``). On the drop run's own currents the worst is a
Metal1 link in a finger of a sg13g2_a22oi_1 at (1,172.82, 895.86) um in the
middle column, which stays in ``signoff/pending`` as row em-top. The partition
is release 2.0's, with its figures below.

Of the fingers, not judged, the top's worst is the clock trunk buffer
``clock_trunk12250``, a sg13g2_buf_16 that draws 43.4 uA through 12 fingers
of 0.26 um: 112.7% of the allowed density with its whole current in one
finger, and 9.4% with the current split evenly. Twelve pins exceed the bound
with the whole current, the VDD and VSS pins of six of the top's clock
buffers. The check lists the five worst, which are pins of the trunk buffers
``clock_trunk12250``, ``clock_pad12274`` and ``clock_h_east12255``, at 112.7%
to 105.3% whole and 9.4% to 8.8% split; it does not list the other three
buffers. In the partition only the clock root buffer ``clkbuf_0_clk``
(sg13g2_buf_16, 49.8 uA) exceeds the bound, at 129.1% and 10.8% split.

=====================  ==========  ==================  ==================
Level                  Power       VDD                 VSS
=====================  ==========  ==================  ==================
partition              23.07 mW    0.952 mV, 0.079%    1.178 mV, 0.098%
top                    133.07 mW   6.934 mV, 0.578%    8.342 mV, 0.695%
sum at 1.25 times                  9.858 mV, 0.821%    11.900 mV, 0.992%
limit                              24.0 mV, 2%         24.0 mV, 2%
=====================  ==========  ==================  ==================

Release 2.1
~~~~~~~~~~~

Release 2.1 changes only metal and via layers of the top, so its supply grid
and cells are those of release 2.0, and the partition is release 2.0's to the
bit. Its figures are from ``make signoff`` and ``make reports`` in a clean
clone (run release-10). The 26 spare gates and two spare flops that it puts
to use add 0.01 mW: the top draws 132.96 mW with its partitions at the
workload, against 132.95 mW. Every electromigration and drop figure of the
top is that of release 2.0 within the last digit given:

=============================  ==============  ==============
Item                           Release 2.0     Release 2.1
=============================  ==============  ==============
power, top with partitions     132.95 mW       132.96 mW
drop, top VSS                  9.705 mV        9.706 mV
drop of both levels, 1.25x     1.134%          1.134%
electromigration, judged       89.6% VSS rail  89.6% VSS rail
electromigration, recorded     127.2%, 6 over  127.2%, 6 over
=============================  ==============  ==============

The new gates stand in the middle column, away from the south margin's VSS
rail that sets the judged worst, and the recorded worst is still the finger
of the spare multiplexer spare_053_mux2, which the change does not use.

Release 2.0
~~~~~~~~~~~

Release 2.0 was laid out again with spare cells, and its figures are from
``make signoff`` and ``make reports`` in a clean clone of commit ``f8d6c5f``
(run release-9). The partition draws 23.07 mW and the top 132.95 mW with its
partitions at the workload. Percentages are of the allowed density at 1.25
times the workload's current, judged with each supply pin as its rail and
recorded on the drop run's own currents:

===========================  ==============  ==============  ==============  ==============
Item                         Partition,      Partition,      Top, judged     Top, recorded
                             judged          recorded
===========================  ==============  ==============  ==============  ==============
Metal1 rails and links       81.2% VDD       91.4% VSS link  89.6% VSS       127.2% VSS link
Via1 to Via4 stacks          25.4%           21.7%           28.6%           28.7%
Metal4 SRAM pins             2.4%            2.4%            24.9%           24.9%
Metal5 SRAM straps           1.7%            1.7%            11.9%           11.9%
TopVia1                      7.3%            6.2%            11.5%           11.5%
TopMetal1                    0.9%            0.9%            48.9%           48.9%
TopVia2                      none            none            24.0%           23.9%
TopMetal2                    none            none            39.8%           39.8%
verdict                      PASS            none over       PASS            6 items over
===========================  ==============  ==============  ==============  ==============

Both levels pass. The partition's worst rail is a VDD row at (59.04, 219.24)
with 53.0 uA, and the top's the VSS row of the south margin at (797.28,
11.34) with 58.4 uA, beside the middle column's west end. On the drop run's
own currents the top reads 127.2% on a Metal1 link in a finger of a spare
multiplexer in the south rows at (644.53, 11.34), rail current that runs
through the cell's terminals in the solver's network; it stays in
``signoff/pending`` as row em-top. Of the fingers, not judged, the top's
worst is a clock tree buffer (sg13g2_buf_8) at 141.1% of the allowed density
with its whole current in its narrowest finger and 23.5% split evenly, and
the partition's clock root buffer (sg13g2_buf_16) 129.1% and 10.8%.

The partition's rise from 54.0% in release 1.x to 81.2% comes from its clock
tree (run em-6). The synthesized netlist, floorplan, grid and feed points are
the same in both releases. On the placement of release 2.0, which spreads the
logic again around the fixed spare groups, the tree builder found no tree with
skew on purpose inside the 0.25 ns skew limit and built a balanced tree of
buffers alone. That tree has 401 cells in place of 962, twelve of them
sg13g2_buf_16, and draws about the same 2.8 mA through fewer and stronger
cells. At (59.04, 219.24) three buffers of one branch behind the correlator's
sum clock gate stand on the same VDD rail within 19 um: a sg13g2_buf_16 (26.3
uA), a sg13g2_buf_8 (15.7 uA) and a sg13g2_buf_4 (9.0 uA). The stack at x 28.8
um, the partition's westmost, also feeds the rail's west end, so the cluster
draws nearly all of its current from the east, 25.0 uA down the stack at x
62.4 um and 28.0 uA along the rail from the next one. In release 1.0 the same
span held flip-flops and small gates, and the segment carried 16.5 uA (25.3%).
With the three buffers' power set to zero in the check's solve, the segment
carries 18.0 uA and the partition's worst item is a VSS rail at 53.3%. No
spare cell stands on that span, and the SRAM's clock advance acts only after
the tree is built. The check passes, and the layout is kept. Note that the
partition's flow has neither of the top's bounds on its tree (buffers of at
most eight times drive, and tree buffers kept off each other's rails), so a
new placement of the partition must be judged again.

The static drop at the workload, from the same runs:

=====================  ==========  ==================  ==================
Level                  Power       VDD                 VSS
=====================  ==========  ==================  ==================
partition              23.07 mW    0.952 mV, 0.079%    1.178 mV, 0.098%
top                    132.95 mW   7.329 mV, 0.611%    9.705 mV, 0.809%
sum at 1.25 times                  10.351 mV, 0.863%   13.604 mV, 1.134%
limit                              24.0 mV, 2%         24.0 mV, 2%
=====================  ==========  ==================  ==================

Release 1.0
~~~~~~~~~~~

The figures below are from the whole sign-off of commit ``a77fdb3`` (``make
signoff`` and ``make reports`` in a clean clone, ``runs/release-7.rst``),
whose layout is that of release 1.0. The partition is fed at 239 VDD and 242
VSS crossing points of the top routed around it, as in section Static drop,
and the top at its ten taps, with each partition's current in the top's run.
The partition draws 22.95 mW in the workload run of its own testbench, or
19.1 mA a rail, and the top 132.34 mW with its partitions, or 110 mA a rail.
Percentages are of the allowed density at 1.25 times the workload's current.
The judged columns are from the solve with each supply pin as its rail, in
whose network the cells add no link of their own; the recorded ones are from
the drop run's own currents.

Partition:

===========================  ==========  ==========  ==========  ==========  ============================
Item                         VDD         VSS         VDD         VSS         Worst judged place
                             judged      judged      recorded    recorded
===========================  ==========  ==========  ==========  ==========  ============================
Metal1 rails                 54.0%       53.0%       74.4%       67.6%       VDD at (260.16, 438.48)
Metal1 pin links             none        none        75.6%       78.0%
Via1 to Via4 stacks          21.2%       20.7%       18.9%       19.5%       VDD at (28.80, 347.76)
TopVia1                      6.1%        5.9%        5.4%        5.6%
Metal4 SRAM pins             1.5%        2.4%        1.5%        2.4%
Metal5 SRAM straps           1.6%        1.7%        1.6%        1.7%
TopMetal1 straps             0.9%        0.9%        0.8%        0.9%
verdict                      PASS, worst 54.0%       78.0%, none over
===========================  ======================  ======================  ============================

Top:

===========================  ==========  ==========  ==========  ==========  ============================
Item                         VDD         VSS         VDD         VSS         Worst judged place
                             judged      judged      recorded    recorded
===========================  ==========  ==========  ==========  ==========  ============================
Metal1 rails                 69.6%       92.2%       72.2%       93.7%       VSS at (1597.44, 11.34)
Metal1 pin links             none        none        100.0%      100.6%
Via1 to Via4 stacks          24.3%       27.3%       23.9%       26.8%       VSS at (2384.84, 11.34)
Metal4 SRAM pins             16.1%       24.8%       16.1%       24.8%
Metal5 SRAM straps           10.0%       12.0%       9.8%        11.9%
TopVia1                      10.7%       11.4%       10.7%       11.4%
TopMetal1 straps and pins    48.7%       44.5%       48.7%       44.5%       VDD at (2039.98, 1562.02)
TopVia2                      23.9%       20.8%       23.9%       20.8%       VDD at (2040.96, 1557.12)
TopMetal2                    38.2%       39.6%       38.2%       39.6%       VSS at (2288.66, 1604.12)
verdict                      PASS, worst 92.2%       one item over, 100.6%
===========================  ======================  ======================  ============================

Both levels pass. The top's worst item is the VSS rail of the south
margin's lowest row beside the middle column's east end, which carries
60.1 uA of the row's cells to its stack (1597.44, 11.34); it was already the
worst rail in the drop run's own currents. On those currents the top still
reads 100.6% on a link in a finger of ``u_refcorr.g_word[15]`` and 100.0% on
one of ``fanout7181``, rail current that runs through the cells' terminals
in the solver's network (section Each supply pin as its rail). That reading
stays in ``signoff/pending`` as row em-top, a tool item. How the top got
there is in ``runs/em-3.rst``: trees and roots of at most eight times drive,
tree buffers kept off each other's rails, strap pairs over the margins,
straps at the column ends, column straps at 33.6 um, no logic in the rows
between the partitions and the die edge, and TopMetal2 crossings of 20 um at
67.2 um. The trials against the last link item are in ``runs/em-4.rst``.

Of the fingers, the top's worst is the clock trunk buffer
``clock_trunk10414``, a sg13g2_buf_16 that draws 44.7 uA through 12 fingers
of 0.26 um: 116.1% of the allowed density with its whole current in one
finger, and 9.7% with the current split evenly. Five clock buffers of the
top exceed the bound; the partition's worst is 60.1%. These are listed, not
judged.

With each supply pin as its rail the worst drop also rises, at the top from
7.17 to 7.46 mV on VDD and from 9.76 to 10.4 mV on VSS, and in the partition
from 1.00 to 1.12 mV and from 0.97 to 1.07 mV. Both levels at 1.25 times the
workload then sum to 14.3 mV on VSS, 1.19% against 2%. These figures are
read from the check's solve logs; the drop that is judged is the sign-off
command's, below.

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
* On the drop run's own currents the top of release 3.0.1 reads 131.8% on
  one pin link (131.9% at release 3.0), two links over in all (``signoff/pending``, row em-top, a tool
  item), rail current that the solver's terminal model passes through the
  cell. The check's solve with each supply pin as its rail passes at 84.0%.
  Any change to the top's
  clock tree or placement must be judged again with the partitions' current
  in the run (``signoff run ... --only levels,power,ir``). Without the
  levels group the partitions count with no power.
* The fingers of supply pins are not judged. The whole current of six of
  the top's clock buffers through one finger would exceed the allowed
  density (up to 112.7%, ``clock_trunk12250``); an even split gives 9.4% for
  that buffer and no more for the five worst pins that the check lists,
  which leave out three of the six. The partition's clock root buffer reads
  129.1%, and 10.8% split evenly (runs release-11 and release-12 alike). The split follows from
  each cell's transistors, which the check does not read.
* The top's run sees a partition only through its TopMetal1 pins. The
  partition's own run is fed as the copy with the fewest TopVia2 cuts is, so
  the other copies' feed is not judged on its own.
* The workload's power is taken at the typical corner, where sign-off
  computes it. Leakage is 3.5 uW of the partition's 23.07 mW there (run
  release-11), and the kit's 125 C Liberty at 1.35 V leaks about eight times
  as much, so the hot junction adds about 0.1% to the current.
