Reset views and the release 3.0 top, trials
============================================

Release 3.0 mends two defects of the release 2.1 top. On the bus side,
registers of one reset took, through logic, signals that the other reset
clears asynchronously: the APB slave, on presetn, read the handshakes' busy,
done and results, which rst_n clears at once, and the handshakes, on rst_n,
read the slave's state for their start and confirmation. And the top's
settings set ``tap_clearance`` twice, so the clock trunk's 15 um also cut
the supply bus. This record holds what was run on the way to the release
build (``release-11.rst``).

Crossing checks on release 2.0
------------------------------

Sign-off's crossing check was run alone on the routed release 2.0 top of the
build of ``24b3166`` (the release 2.0 GDS and DEF to the bit), once as
configured and once with the rst_n and presetn entry narrowed to the six
registers of the reset synchronizers (runs x-cross0 and x-cross1). Both
passed, 5 of 5 items and 6 reset crossings, since the check does not judge
reset-domain crossings. That is the tool row ``crossings-reset`` in
``signoff/pending``.

``make check-reset-crossings`` on the netlist that x-cross0 exported fails
with 600 crossings (``reset-views-1/crossings-2.0.txt``): the slave's state
into the settings bundle (96), the access hold registers (84) and the
handshakes' request and armed, and the handshake, result and ready-flag
registers into the slave's state, apb_prdata, apb_pready and apb_pslverr.
On the release 3.0 top it passes, with 187 registers on the view of rst_n,
2 on the view of presetn, and 38 registers without a reset (the four view
stages and the sample side's 34 result and refusal bits).

Why a new layout
----------------

The views need four new registers on pclk. The release 2.1 top has two
spare flops on pclk, in the two groups at the APB logic, and a clk spare
moved to pclk would change the clock tree that a metal-only release keeps.
Release 3.0 is therefore a new layout of the top on the release 2.0
partition.

Supply gap
----------

``supply_tap_clearance`` and ``clock_root_offset`` replace the shared
setting with the values that were in effect. The release 2.0 top was built
again from ``24b3166`` with only that change (``910cf5d``) in a clean clone,
``make final-path final-top THREADS=4``, and ``make check-base-layers``
found its GDS and DEF equal to release 2.0's, so the rename changes no
layout.

Layout trials
-------------

Each trial was built with ``make final-top THREADS=8`` in one build folder
on the release 2.0 partition, and its electromigration judged with ``make
check-em LEVEL=ics_top`` on the currents of ``signoff run
signoff/ics_top.toml --only levels,power,ir -j 8`` (trials 1 to 3 without
the partitions' current, since no whole run of the partition had judged
that GDS yet; from trial 4 with it). Setup and hold are the flow's final
figures at the slow and fast corner.

=====  ==========================================================  ======  =======  =======  ======  ==========
Trial  Change                                                      Cells   Setup    Hold     EM      Power
=====  ==========================================================  ======  =======  =======  ======  ==========
1      ``ea14734``, the release 3.0 RTL on the release 2.0 flow    27,503  +0.505   +0.101   108.7%  41.19 mW
2      tree sg13g2_buf_8 more than a strap pitch from every        27,709  +0.477   +0.101   116.4%  41.17 mW
       TopMetal1 strap pulled along its row to the nearest strap
3      2, pulled past the strap                                    28,007  +0.518   +0.102   125.1%  41.21 mW
4      3, legalized before the spread, which also tries a strap    28,363  +0.437   +0.102   88.0%   133.63 mW
       pitch to either side
5      4, the second timing ECO only on real setup misses          26,771  +0.493   +0.102   84.0%   133.07 mW
       (``1974f94``)
=====  ==========================================================  ======  =======  =======  ======  ==========

Trial 1 passed sign-off's logic, layout and timing groups (run x-top1:
setup +0.514 ns, hold +0.101 ns), the flat timing (+0.512 ns at the slow
corner, +0.070 ns of hold at the fast), the clock, scan shift, floorplan,
spare, xprop and drop checks, but failed electromigration at 108.7% on the
VSS rail at y = 11.34 um, x = 2,352 to 2,384 um, in the rows between
``u_path_11`` and the south die edge. Those rows are fed only at the east
margin's straps and at the middle column, 785 um apart, and the tree builder
had put four sg13g2_buf_8 there (clkbuf_2_2_0, clkbuf_3_3_0, clkbuf_10_16_0
and clkbuf_11_40 of the register tap), whose current ran along the rail into
the margin strap.

Trial 2 pulled ten such buffers to their nearest strap, and two landed on
one rail at the middle column's east edge, where no row lies above or below
(116.4% at x = 1,599 um). Trial 3 put them past the strap, but the spread
judged them apart before legalization, which then moved one back onto the
shared rail (125.1%). Trial 4 legalizes first and lets the spread step a
strap pitch sideways; it passed at 88.0% with the partitions' current, but
its second timing ECO, repairing one endpoint 7 ps under the 0.5 ns margin,
added 1,592 buffers and took the top to 28,363 cells, over the 28,000 of its
size limit. Trial 5 repairs only real setup misses in the second round,
which then had none; it is the release 3.0 flow. The partition, whose flow
has no second round, rebuilt to its release 2.0 GDS and DEF with the changed
ECO script (``make check-partition-base``).

Not judged in these trials: the whole sign-off, the kit's decks and the
bench on the trial layouts; the release build judges all of them on trial 5.
