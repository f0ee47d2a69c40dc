Timing constraints
==================

Each level of Fairhope-ICS has one SDC file for each mode. The functional
mode runs the sample clock and the APB clock at speed. The shift mode loads
and unloads the scan chains at the tester's 25 MHz on both clock ports. All
files live in ``constraints/`` and are read from the project's root.

================================  =========  ======  ===========================================
File                              Level      Mode    Use
================================  =========  ======  ===========================================
``ics_path.func.sdc``             ics_path   func    synthesis, layout and sign-off
``ics_path.shift.sdc``            ics_path   shift   layout and sign-off
``ics_path.views.sdc``            ics_path   func    timing views of the hardened partition
``ics_top.func.sdc``              ics_top    func    synthesis, layout and sign-off
``ics_top.shift.sdc``             ics_top    shift   layout and sign-off
``ics_top.views.sdc``             ics_top    func    timing views of the block for integration
================================  =========  ======  ===========================================

``ics_path.views.sdc`` and ``ics_top.views.sdc`` are the functional files
without the input drivers, and each level's ``func`` file reads its views file
and adds them. Write the partition's Liberty
views from the views file, because a driver on the clock port would be
counted into every arc of the view.

Clocks
------

=====  ======  ===========  =============  ==========================
Clock  Port    func period  shift period   Relation
=====  ======  ===========  =============  ==========================
clk    clk     7.233 ns     40 ns          sample clock, 138.24 MHz
pclk   pclk    20 ns        40 ns          asynchronous to clk
=====  ======  ===========  =============  ==========================

Every clock has 0.22 ns of setup and 0.05 ns of hold uncertainty. Cells and
nets are derated by 0.95 early and 1.05 late, and the fan-out limit is 8. In
the functional mode scan_en and test_mode are held at 0 by case analysis, and
in the shift mode both are held at 1.

Port budgets count from the mean clock arrival at the level's registers. The
files source the sign-off helper for that reference, so that a budget does
not shrink by the depth of the clock tree. Every minimum delay is 0, outputs
drive 10 fF, and inputs are driven by sg13g2_buf_4.

The helper is part of the sign-off's installation, so the files in
``constraints/`` do not read without it. ``make handoff`` therefore writes a
stand-alone copy of each level's ``func`` and ``shift`` file into
``build/handoff/``. It reads the project's file statement by statement in the
routed database at the slow, typical and fast corners, asks the helper for
its reference pin where the file does, and writes that pin by name in place
of the call. The views file is read in place, and the helper's ``source`` line
becomes ``set_propagated_clock [all_clocks]``, which the helper would otherwise
apply. Everything else is copied as it stands, comments included.
``make handoff-check`` then times each level from the hand-off files alone,
once with the project's file and once with the stand-alone one, and fails
when a worst slack differs by more than 5 ps. The pin is the one nearest the
mean at all three corners together, while a one-corner session picks the
nearest at its own corner, so you should expect a few ps at the port paths.
On the clock tree of release 3.0, which release 3.0.1 keeps, no register
clock pin lies within 5 ps of the mean at every corner, and the top's
comparison fails at 10.9 ps on port setup at the fast corner, where port
paths have 2.7 ns of slack; the manifest records that verdict (runs
release-11 and release-12).

Top ports
---------

The top's budgets are those of the statement of work, section Targets.

======================================  ======  =========  ==========
Ports                                   Dir     Clock      Max delay
======================================  ======  =========  ==========
rx0_*, rx1_*, rx_strobe                 in      clk        3.3 ns
tx0_*, tx1_*, tx_strobe                 in      clk        2.9 ns
out0_*, out1_*, out_strobe              out     clk        3.6 ns
apb_psel, apb_penable, apb_pwrite,      in      pclk       10 ns
apb_paddr, apb_pwdata
apb_prdata, apb_pready, apb_pslverr     out     pclk       10 ns
scan_in[9:0], scan_out[9:0] (shift)     in/out  clk        10 ns
scan_in[10], scan_out[10] (shift)       in/out  pclk       10 ns
======================================  ======  =========  ==========

The scan ports take a quarter of the shift period on each side, as APB does
of its own. In the shift mode the functional ports keep their functional
budgets. In the functional mode the scan inputs carry the receive budget
(scan_in[10] the APB one) and are blocked by scan_en, and the scan outputs are
cut by a false path.

Partition ports
---------------

Every partition input is registered at the pin and every output leaves from
a register, so the partition's share of a boundary path is short. The
partition is about 905 um square, its signal pins face the hub, and the hub's
registers lie about 1 mm from the pins. Each budget gives each side of the
boundary the time that it needs, and splits the rest of the period equally.

=========================================================  ===  ==========  ==========================================
Ports                                                      Dir  Max delay   Outside the partition
=========================================================  ===  ==========  ==========================================
ref_*, frame_*, err_*, coef_*, cfg_*, corr_addr,           in   4.0 ns      hub register, 1 mm of wire
bist_start
rst_n                                                      in   3.4 ns      reset synchronizer, 1 mm of wire
est_*                                                      out  4.8 ns      0.6 mm of wire, three-input complex add
                                                                            with saturation, E2 register
dly_*, corr_data, corr_valid, bist_done, bist_fail         out  3.8 ns      1 mm of wire, hub register
scan_in (shift)                                            in   25 ns       top scan port and up to 2.5 mm of wire
rst_n (shift)                                              in   25 ns       top reset pin through the test bypass
scan_out (shift)                                           out  25 ns       up to 2.5 mm of wire and top scan port
=========================================================  ===  ==========  ==========================================

In the functional mode scan_in carries the 4.0 ns input budget and is
blocked by scan_en, and scan_out carries the 3.8 ns of the hub outputs, which
a chain's last flip-flop meets with ease. In the shift mode the top's
reset synchronizers pass rst_n straight from the pin, so it takes the scan
inputs' budget.

Derivation
~~~~~~~~~~

The figures below are for the slow corner (1.08 V, 125 C) with the kit's
Liberty, and wires of 2.07 ohm and 0.173 fF per um as the flow estimates
them.

=================================================================  ==========
Element                                                            Delay
=================================================================  ==========
sg13g2_dfrbpq_1 clock to output at 50 fF                           0.45 ns
sg13g2_dfrbpq_1 setup                                              0.22 ns
1 mm of wire with four sg13g2_buf_8 repeaters                      0.73 ns
0.45 mm inside the partition (half its side)                       0.33 ns
0.6 mm from the ``est_`` pins to the crossbar                      0.44 ns
crossbar add with saturation, enable and clear, derate included    2.3 ns
reset tree of about 3,000 flip-flops at fan-out 8, with recovery   1.7 ns
=================================================================  ==========

One cycle leaves 7.233 - 0.22 = 7.013 ns. Each side's need below carries the
5% late derate. The top's side also carries 0.35 ns, half of the 0.7 ns skew
limit, because the partition's registers are timed against their own mean
arrival and the hub's registers may be clocked earlier by up to that much.

=========  ===============================  ===============================  =======  ==========
Ports      Partition side                   Top side                         Spare    Budget
=========  ===============================  ===============================  =======  ==========
inputs     (0.33 + 0.22) x 1.05 = 0.58      (0.45 + 0.73) x 1.05 + 0.35      4.84     1.59 + 2.42
                                            = 1.59                                    = 4.0 ns
rst_n      1.7 x 1.05 = 1.79                1.59                             3.63     1.59 + 1.82
                                                                                      = 3.4 ns
est\_      (0.45 + 0.33) x 1.05 = 0.82      (0.44 + 0.22) x 1.05 + 2.3       2.85     3.34 + 1.43
                                            + 0.35 = 3.34                             = 4.8 ns
outputs    0.82                             (0.73 + 0.22) x 1.05 + 0.35      4.84     1.35 + 2.42
                                            = 1.35                                    = 3.8 ns
=========  ===============================  ===============================  =======  ==========

In the shift mode a scan input arrives after the top's 10 ns budget and up to
2.5 mm of wire, 12.3 ns in all with the derate and the skew share. Splitting
the rest of the 40 ns period gives 25.7 ns, and the files use 25 ns for the
inputs and the outputs alike.

Note that the crossbar's delay comes from its RTL (``rtl/ics_crossbar.v``)
synthesized alone, and the wire figures from a chain of repeaters in an ideal
line. Revisit these
budgets once the top's first placement gives real wire lengths.

Exceptions
----------

Every exception has its reason in a comment right above it. There are no
clock groups, and no false path covers a whole clock.

=======================================================  =======================================================
Exception                                                Reason
=======================================================  =======================================================
case analysis on scan_en and test_mode                   the mode's own values
false path to scan_out (top, func)                       the chain ends carry no function, and shift times them
max delay 7.233 ns from rst_n, no hold (func)            reaches only its synchronizers, released within a
                                                         sample clock period
max delay 20 ns from presetn, no hold (func)             reaches only its pclk synchronizer
max delay 20 ns from rst_n and presetn, no hold (shift)  test_mode takes both pins to every flip-flop
max delay 7.233 ns between clk and pclk, each way,       settings and memory-access words cross beside a
no hold                                                  request that passes a two-flop synchronizer, so each
                                                         bit lands ahead of its request
=======================================================  =======================================================

The crossing bounds are written between the two clocks, so they cover the
synchronizers' first stages (``ics_sync`` and ``ics_reset_sync``) and the
words that they qualify alike. ``-ignore_clock_latency`` makes each bound a
plain wire and logic delay, whatever the two trees add.

Excepted endpoints
~~~~~~~~~~~~~~~~~~

``make exceptions`` counts the endpoints that each exception and case
setting acts on, for each level and mode, from the final database. An
endpoint is a pin or port where the timer checks an arrival, such as a
register's data or reset pin, an SRAM or partition pin, or an output. The
count works as follows:

- A case setting counts the endpoints that lose their last timed path when
  it is applied alone, before any exception.
- An exception counts the endpoints of the paths that its own ``-from``,
  ``-through`` and ``-to`` select on the side that it acts on, with the
  mode's case settings applied and no other exception. Unconstrained paths
  are included, because a bound on a reset input is what times them.
- The rows "all that rst_n reaches" give the reach of each reset input with
  no exception, for comparison.

The script then judges every excepted endpoint. It must be a crossing
between clk and pclk, a register reset pin or a partition's rst_n reached
from rst_n or presetn, a scan output, or, in a mode that holds scan_en at
1, the data input of a scan flop reached from rst_n or presetn, which then
takes its scan input and captures nothing. Any other endpoint fails the
target, so a functional path can never be excepted unnoticed. The last kind
arises in the top's shift mode, where the reset views pass the pins through
and the view of presetn gates the slave's take, so presetn reaches 165 data
inputs of the APB logic.

In the shift mode test_mode hands every register's reset to the pins and
holds the SRAMs' enables low. Its case setting therefore removes the reset
pins, until the bound on rst_n and presetn times them again from the pins,
and the SRAM pins for good. The top's partition pins are its four copies of
ics_path's rst_n, which reaches only register reset pins inside the
partition, as the partition's own rows show.

.. generated-start: exceptions

Generated by ``make doc-tables`` (``flow/handoff/doc_tables.py``) from the counts of ``make exceptions`` on the final databases of run release-12 (commit 58657c3).

**ics_top.** In func, 148 of 11,373 timed endpoints are excepted, and exceptions leave 11 untimed. In shift, 3,665 of 10,772 timed endpoints are excepted, and exceptions leave 0 untimed. The exception rows add up to 7,681 over both modes. The sign-off of the same layout recorded 22,145 timed and 7,701 excepted endpoints over both modes.

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 30

   * - Mode
     - Exception or case setting
     - Endpoints
     - Endpoints are
   * - func
     - ``set_case_analysis 0 [get_ports scan_en]`` (ics_top.views.sdc, line 20)
     - 0
     - none
   * - func
     - ``set_case_analysis 0 [get_ports test_mode]`` (ics_top.views.sdc, line 21)
     - 0
     - none
   * - func
     - no exception: all that ``rst_n`` reaches
     - 4
     - 4 register reset pins
   * - func
     - no exception: all that ``presetn`` reaches
     - 2
     - 2 register reset pins
   * - func
     - ``set_false_path -to [get_ports scan_out*]`` (ics_top.views.sdc, line 67)
     - 11
     - 11 ports; scan outputs
   * - func
     - ``set_max_delay 7.233 -ignore_clock_latency -from [get_ports rst_n]`` (ics_top.views.sdc, line 71)
     - 4
     - 4 register reset pins; from a reset input
   * - func
     - ``set_false_path -hold -from [get_ports rst_n]`` (ics_top.views.sdc, line 72)
     - 4
     - 4 register reset pins; from a reset input
   * - func
     - ``set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]`` (ics_top.views.sdc, line 74)
     - 2
     - 2 register reset pins; from a reset input
   * - func
     - ``set_false_path -hold -from [get_ports presetn]`` (ics_top.views.sdc, line 75)
     - 2
     - 2 register reset pins; from a reset input
   * - func
     - ``set_max_delay 7.233 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]`` (ics_top.views.sdc, line 79)
     - 94
     - 94 register data pins; crossings
   * - func
     - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]`` (ics_top.views.sdc, line 80)
     - 94
     - 94 register data pins; crossings
   * - func
     - ``set_max_delay 7.233 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]`` (ics_top.views.sdc, line 82)
     - 37
     - 37 register data pins; crossings
   * - func
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]`` (ics_top.views.sdc, line 83)
     - 37
     - 37 register data pins; crossings
   * - shift
     - ``set_case_analysis 1 [get_ports scan_en]`` (ics_top.shift.sdc, line 16)
     - 0
     - none
   * - shift
     - ``set_case_analysis 1 [get_ports test_mode]`` (ics_top.shift.sdc, line 17)
     - 4,008
     - 2 register data pins, 3,392 register reset pins, 610 SRAM pins, 4 partition pins
   * - shift
     - no exception: all that ``rst_n`` reaches
     - 3,365
     - 1 register data pins, 3,360 register reset pins, 4 partition pins
   * - shift
     - no exception: all that ``presetn`` reaches
     - 202
     - 164 register data pins, 38 register reset pins
   * - shift
     - ``set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]`` (ics_top.shift.sdc, line 60)
     - 3,567
     - 165 register data pins, 3,398 register reset pins, 4 partition pins; from a reset input, into data inputs of scan flops that shift
   * - shift
     - ``set_false_path -hold -from [get_ports {rst_n presetn}]`` (ics_top.shift.sdc, line 61)
     - 3,567
     - 165 register data pins, 3,398 register reset pins, 4 partition pins; from a reset input, into data inputs of scan flops that shift
   * - shift
     - ``set_max_delay 7.233 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]`` (ics_top.shift.sdc, line 65)
     - 94
     - 94 register data pins; crossings
   * - shift
     - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]`` (ics_top.shift.sdc, line 66)
     - 94
     - 94 register data pins; crossings
   * - shift
     - ``set_max_delay 7.233 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]`` (ics_top.shift.sdc, line 67)
     - 37
     - 37 register data pins; crossings
   * - shift
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]`` (ics_top.shift.sdc, line 68)
     - 37
     - 37 register data pins; crossings

**ics_path.** In func, 0 of 7,442 timed endpoints are excepted, and exceptions leave 0 untimed. In shift, 0 of 7,276 timed endpoints are excepted, and exceptions leave 0 untimed. The exception rows add up to 0 over both modes. The sign-off of the same layout recorded 14,718 timed and 0 excepted endpoints over both modes.

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 30

   * - Mode
     - Exception or case setting
     - Endpoints
     - Endpoints are
   * - func
     - ``set_case_analysis 0 [get_ports scan_en]`` (ics_path.views.sdc, line 15)
     - 0
     - none
   * - func
     - ``set_case_analysis 0 [get_ports test_mode]`` (ics_path.views.sdc, line 16)
     - 0
     - none
   * - func
     - no exception: all that ``rst_n`` reaches
     - 2,398
     - 2,398 register reset pins
   * - shift
     - ``set_case_analysis 1 [get_ports scan_en]`` (ics_path.shift.sdc, line 15)
     - 0
     - none
   * - shift
     - ``set_case_analysis 1 [get_ports test_mode]`` (ics_path.shift.sdc, line 16)
     - 166
     - 166 SRAM pins
   * - shift
     - no exception: all that ``rst_n`` reaches
     - 2,398
     - 2,398 register reset pins

.. generated-end: exceptions

The sign-off counts its excepted endpoints by a rule of its own, which the
rows above do not reproduce exactly. Compare each of the two figures with
its own value from an earlier run, not with each other.

Checking the files
------------------

Run the early sign-off on the synthesized netlist of each level:

.. code-block:: sh

   make synth-path synth-top
   signoff run signoff/ics_path.toml --early build/ics_path/synth.v -j 4
   signoff run signoff/ics_top.toml --early build/ics_top/synth.v -j 4

This reads every mode at every corner and judges the budgets, the bounds on
crossings and the reasons of the exceptions. Until the partition has its
Liberty view, the top's paths into and out of it are not judged.

Once both levels are routed, count the excepted endpoints and check the
stand-alone hand-off files:

.. code-block:: sh

   make exceptions handoff-check
   make doc-tables RUN=NAME RUN_COMMIT=COMMIT

The last command writes the table above and the generated tables of the
integration notes from the build, naming the run and commit that you give.
