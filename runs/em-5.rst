Supply currents with each cell's supply pin as its rail
=======================================================

The top's last electromigration item (100.6%, ``signoff/pending``, row
em-top) and every item that the trials of ``em-4.rst`` moved about were
links inside the supply pins of cells. This record traces where their
current comes from in the solver's network, and how the check was changed
to judge the metal that carries it.

Where the link's current comes from
-----------------------------------

The worst item of the whole sign-off of ``3ac8d0e`` (``release-6.rst``) is
the link from (1497.525, 881.235) to (1497.705, 880.74) on VSS, 35.05 uA in
a 0.23 um finger of ``u_refcorr.g_word[15]``, a sg13g2_sdfrbpq_1. The drop
run's current file has two rows at the node (1497.525, 881.235): this link,
and 0.78 uA from (1497.525, 880.000) inside the same finger. The other
34.3 uA reach the node by a connection that the file does not list.

The kit's abstract draws that cell's VSS pin as one rectangle across the
cell on the rail (0 to 16.8 um, 0.44 um high) and six fingers, 0.235 to
0.26 um wide, that rise from it by 0.8 to 1.2 um to the transistors. In the
cell the fingers meet only through the rail. OpenROAD's power grid solver,
which the drop run uses, gives each rectangle of an instance's supply pin a
node of its own and joins all of them to one node of the instance by a
terminal connection of a fixed 0.001 ohm (its source, the terminal
connection of the ``psm`` module). The cell's terminal thereby joins its six
fingers at almost no resistance, beside 16.8 um of rail of about 5 ohm.
Part of the rail's current leaves the rail through one finger, crosses the
cell at its terminal and comes back through another finger. The
unlisted 34.3 uA are that current, and no metal of the cell carries it.

This explains the findings of ``em-4.rst``: the items followed wide, busy
cells beside the stacks, moved with every placement, and fell only where the
stacks' resistance fell far below that of the rail between them (trial M).

The check's own solve
---------------------

``make check-em`` now solves each supply net again in OpenROAD
(``checks/em_solve.tcl``) on the inputs that the drop run recorded in its
script: each instance's power, the layers' resistances, the supply voltage
and the sources. It solves each net twice:

1. With the kit's cell abstracts. The current files equalled the run's to
   the byte for both nets of both levels, so the inputs are read as the run
   used them. A difference fails the check.
2. With the abstracts of ``checks/rail_pins.py``, written into the build
   folder for the run, in which each supply pin keeps only its shape across
   the cell. Each of the 168 supply pins of the kit's 84 cells has one such
   shape, and 514 fingers are left out.

The check judges the currents of the second solve by the same rules as
before, and still judges the drop run's own currents, recording their items
over the limit in ``build/checks/em/LEVEL/drop.rpt`` without failing. The
router's own solver does not give the drop run's network
(``tools/README.rst``), so the solve runs in OpenROAD.

Results on the release layout
-----------------------------

``make check-em`` of commit ``a77fdb3`` on the sign-off runs of the clean
clone of ``3ac8d0e`` (``release-6.rst``), whose layout is that of release
1.0:

=========  ===========================  ==================================  =================
Level      Drop run's own currents      Each supply pin as its rail         Place
           (recorded)                   (judged)
=========  ===========================  ==================================  =================
ics_top    100.6%, VSS Metal1 link in   92.2%, VSS Metal1 rail              (1597.44, 11.34),
           u_refcorr.g_word[15]                                             south margin
ics_path   78.0%, VSS Metal1 link       54.0%, VDD Metal1 rail              (260.16, 438.48)
=========  ===========================  ==================================  =================

Every other layer and via layer of the top stays within 0.5% of its figure
on the drop run's currents. In the partition the Via1 to Via4 stacks rise
from 19.5% to 21.2% at worst and TopVia1 from 5.6% to 6.1%, and the rest
stays within 0.1%. The
top's worst item is now the VSS rail of the south margin's lowest row
next to the column's east end, the rail that was already the top's worst
rail in the drop run's own currents (93.7%); it carries 60.1 uA of the row's
cells to its stack.

The worst drop rises when the cells no longer join their rails: at the top
from 7.17 to 7.46 mV on VDD and from 9.76 to 10.4 mV on VSS, in the
partition from 1.00 to 1.12 mV and from 0.97 to 1.07 mV. Summed over the
two levels at 1.25 times the workload that is 14.3 mV on VSS, 1.19% of the
supply against the 2% of the specification, where the drop run's own
figures give 1.12%. The drop remains the sign-off command's check; these
figures are from the check's solve logs and are not judged.

The fingers
-----------

The fingers carry only their own cell's current, and they are the cell
library's metal, drawn with the cell. The check does not judge them. It
lists the five worst with two figures: the cell's whole current through its
narrowest finger, which bounds any finger, and the current split evenly over
all fingers of the pin. The top's worst is the clock trunk buffer
``clock_trunk10414``, a sg13g2_buf_16 that draws 44.7 uA through 12 fingers
of 0.26 um: 116.1% with the whole current in one finger and 9.7% split
evenly. Five clock buffers of the top (four sg13g2_buf_16 and one
sg13g2_buf_8) exceed the bound on both nets; in the partition the worst is
60.1% with the whole current. How a cell's current divides over its fingers
follows from its transistors, which the check does not read.

Cases that fail
---------------

Damaged inputs under ``build/em-damaged/`` of the same clone, each run with
``make check-em LEVEL=ics_path EM_RUN=...`` or the script alone:

==============================================================  ================================================
Damaged input                                                   Result
==============================================================  ================================================
the kit's abstracts with sg13g2_buf_1's VDD rail shape          FAIL, 1 supply pins have no shape across the
starting at 0.2 um                                              cell, first sg13g2_buf_1 VDD
the partition's VSS current file with one row set to 1 mA       FAIL, the solve of VSS with the kit's abstracts
                                                                does not give the run's currents
the drop run's VDD script without its sources                   FAIL, records no sources; the supply nets of
                                                                ics_path were not solved again
the power group's ``instances.tsv`` with ``total_w`` renamed    FAIL, no instance, cell and total_w columns
the recorded reading, with its VSS current file missing         FAIL, cannot read the file
==============================================================  ================================================

Not done
--------

The solve with pins cut to their rails was not run on the layouts of the
trials of ``em-4.rst``. The fingers' share of their cell's current was not
taken from the cells' transistors. The drop figures of the check's solve
are read from its logs and not judged.
