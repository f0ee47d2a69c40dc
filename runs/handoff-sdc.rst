Stand-alone hand-off constraints
================================

The hand-off of ``release-3`` copied the project's SDC files as they stand.
Each one sources the sign-off's helper from its install path for
``at_mean_arrival``, so a timer without that installation could not read
the block's constraints. ``make handoff`` now writes each level's ``func``
and ``shift`` file with the helper's answer written out. The script reads
the project's file statement by statement in the routed database, with the
slow, typical and fast corners and the flow's extracted parasitics loaded,
and puts the register clock pin that the helper returns in place of the
call. The helper's ``source`` line becomes ``set_propagated_clock
[all_clocks]``, which is what the helper would otherwise apply. The run was
made on the layout of ``release-3`` (commit ``25f5f22``) at commit
``d122d19``, with ``THREADS=2``::

    handoff: ics_top.views.sdc:29: [at_mean_arrival clk] resolved to [list -clock clk -reference_pin [get_pins {u_frame.block_first$_DFF_PP0_/CLK}]]
    handoff: ics_top.views.sdc:30: [at_mean_arrival pclk] resolved to [list -clock pclk -reference_pin [get_pins {u_apb.u_settings_bus.copies[17]$_DFFE_PP0P_/CLK}]]
    handoff: ics_path.views.sdc:24: [at_mean_arrival clk] resolved to [list -clock clk -reference_pin [get_pins {u_bist.u_march.bist_addr[2]$_DFFE_PN0P_/CLK}]]

Comparison in plain timing sessions
-----------------------------------

``make handoff-check`` runs OpenROAD's ``sta`` on the hand-off files alone,
that is the level's netlist and SPEF, the partition's Liberty view at the
top, and the kit's cell and SRAM Liberty. It reads the project's SDC with
``clock_tree_built`` set, as the sign-off does, and the stand-alone SDC in a
session that knows nothing of the helper, once each at the slow and the fast
corner. Each session is a call like this one::

    LIBS="... build/handoff/ics_path_slow.lib" NETLIST=build/handoff/ics_top.v DESIGN=ics_top \
        SPEF=build/handoff/ics_top_slow.spef TREE_BUILT=0 SDC=build/handoff/ics_top.func.sdc \
        sta -no_init -no_splash -threads 2 -exit flow/handoff/slack.tcl

Every session of the stand-alone files printed ``slack: read
build/handoff/ics_top.func.sdc with no warning`` (and the like for the
other three), and the only warning of the timing itself was OpenSTA's note
that clk and pclk have no common period. The worst slack overall, from the
inputs and to the outputs, at setup and at hold, compared as follows:

=================  ======  ===================  ===================  ==========================
Level and mode     Corner  Setup (ns), project  Hold (ns), project   Largest difference at
                           and stand-alone      and stand-alone      the ports
=================  ======  ===================  ===================  ==========================
ics_top, func      slow    0.4889, 0.4889       0.3226, 0.3226       3.6 ps                    
ics_top, func      fast    2.6212, 2.6193       0.1014, 0.1014       2.0 ps
ics_top, shift     slow    5.4988, 5.4988       0.3331, 0.3331       3.6 ps
ics_top, shift     fast    6.6074, 6.6074       0.1092, 0.1092       1.9 ps
ics_path, func     slow    1.1119, 1.1119       0.2646, 0.2651       0.6 ps
ics_path, func     fast    1.9238, 1.9219       0.0910, 0.0892       1.9 ps
ics_path, shift    slow    12.3648, 12.3638     0.2642, 0.2651       1.0 ps
ics_path, shift    fast    13.8095, 13.8116     0.0911, 0.0892       2.1 ps
=================  ======  ===================  ===================  ==========================

::

    PASS: ics_top, largest difference 3.6 ps (at most 5 ps)
    PASS: ics_path, largest difference 2.1 ps (at most 5 ps)

The differences come from the pin alone. The project's file, read in a
session of one corner, takes the register nearest the mean at that corner,
and the hand-off file takes the one nearest at all three together. Note that
the top's worst setup slack here (0.489 ns at the slow corner) is not the
sign-off's (0.588 ns). The check reads the flow's extraction, which is
handed off, while the sign-off extracts the layout afresh, so the check
compares the two SDC files under the same parasitics and says nothing about
the sign-off's figures.

The same hand-off files were also timed flat once, outside ``make``,
in the functional mode: ``ics_path.v`` and ``ics_top.v`` linked as
ics_top, the top's SPEF, the partition's read with ``-path`` for each of the
four copies, and ``ics_top.func.sdc``. At the slow corner the worst slacks
were 0.4889 ns setup and 0.3226 ns hold, and at the fast corner 2.6193 ns
and 0.1014 ns. The parasitics left 136 drivers unannotated, and none of them
has a load: the 128 B_DOUT outputs of the four 2-port SRAMs, which drive
nothing, and in each partition copy one clock leaf buffer (``clkbuf_leaf_194_clk``)
and one inverter (``rebuffer1764``) whose outputs drive nothing.

Failing on bad input
--------------------

=====================================================  ===================================================
Input                                                   Result
=====================================================  ===================================================
top's stand-alone SDC with the clk reference moved to   FAIL at the slow corner, largest difference
the latest register                                     118.9 ps, at the port paths only
stand-alone SDC naming a pin that does not exist        fails on ``Warning 363 ... not found`` while reading
kit's SRAM and partition Liberty left out               fails on ``Warning 198 ... Creating black box``
a stand-alone SDC that is missing                       fails before any session
top's func SDC with ``set_max_delay 10.0 -to``          the exception count fails on 28 functional
``[get_ports out0_*]`` added                            endpoints
top's shift mode without the partition's rst_n pins     FAIL, 8 functional endpoints (4 pins, bound and
listed as reset pins                                    hold false path)
SDC calling the helper inside ``set_input_delay``       the SDC script stops, "cannot be resolved", no file
a view missing from the manifest's list                 the manifest fails, "missing or empty"
IR current map with one resistor of a VDD tap removed   ``make doc-tables`` fails, 91.6 mA against 102.0 mA
=====================================================  ===================================================

The first version of the slack session passed on the third input: it read
the netlist outside its check for warnings, so the SRAMs and the partition
became black boxes and the port slacks still agreed. The session now fails
on any warning or error while it reads the netlist, the SPEF and the SDC.
OpenSTA's ``with_output_to_variable`` also catches errors silently, so the
session keeps an error aside and fails on it.

Build
-----

The stamp of every stage holds the tool command with its thread count, so
the first ``make handoff THREADS=2`` on the build of ``THREADS=4`` reran
every stage from synthesis (6 min 37 s). It gave both levels' ``final.def``,
the partition's GDS, LEF and Liberty views byte for byte as the sign-off of
``release-3`` recorded them. The merged top GDS differs only in the time
stamps of its library and cell records, as a record-by-record comparison of
two merges showed. Some stages ran a second time while the document tables
were tried out, and every stage's stamp still matched afterwards. A clean
clone of ``d122d19`` was only dry-run (``make -n handoff``), which planned
every stage from synthesis to the manifest.

Not checked
-----------

- The typical corner was not compared, and the shift mode was not timed
  flat.
- The stand-alone files were read only by OpenSTA and the router, not by
  another vendor's timer.
- ``make exceptions`` counts 7,275 endpoints over the exception rows of
  both modes, against the 7,289 excepted endpoints that the sign-off
  records. The two counts follow different rules, and the 14 were not
  traced.
- A tap's current is taken from the sign-off IR run's current map as what
  leaves the grid nodes within half a tap width of its source. The taps add
  up to the run's power within 0.1 mA on each net, but the split between
  taps was not checked otherwise.
