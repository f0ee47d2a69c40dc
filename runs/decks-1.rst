Kit density and stricter antenna decks on the release layout
============================================================

Until this run, metal density and a stricter reading of the kit's antenna
deck had not been checked on the merged GDS (Integrating Fairhope-ICS,
section What stays open). Both now stand as ``make check-density`` and
``make check-antenna-strict`` (Design checks, section Kit decks).

What was run
------------

The build is the clean clone of commit ``a5a2d44`` whose whole sign-off is
``release-5.rst``. Its merged top GDS has the checksum of release 1.0
(``2e42f9e2c420437e...``), so these results hold for that layout. The check
scripts of commit ``15fd383`` were copied into the clone and run there::

    make check-antenna-strict LEVEL=ics_top THREADS=8     # 12 min
    make check-antenna-strict LEVEL=ics_path THREADS=8    # 3 min
    make check-density LEVEL=ics_top THREADS=4            # 10 min
    make check-density LEVEL=ics_path THREADS=8           # 1 min

The reports are kept in ``decks-1/``.

Antennas
--------

The stricter reading holds every gate to the limit without a diode (a ratio
of 200) and counts a layer's area only while the net, as far as it is built
at that layer, reaches no diode. It left no marker at either level::

    kit deck: PASS, antenna-strict on ics_top, 0 markers judged
    kit deck: PASS, antenna-strict on ics_path, 0 markers judged

The top's GDS holds the four partitions, so the nets that cross a
partition's edge, with the antenna cells that the top places beside them, are
read whole.

Density
-------

No maximum density and no window over a maximum was found at either level.
Every marker is a minimum, which the chip's fill has to bring up::

    kit deck: PASS, density on ics_top, 0 markers judged, 99 minimum-density markers left to the chip's fill
    kit deck: PASS, density on ics_path, 0 markers judged, 8 minimum-density markers left to the chip's fill

=========  ========  ===========  ===========  =====================================
Layer      Minimum   ics_top      ics_path     ics_top, 800 x 800 um windows under
                     (global)     (global)     25% (lowest)
=========  ========  ===========  ===========  =====================================
Activ      35%       32.0%        34.5%        none
Metal1     35%       26.6%        28.5%        none
Metal2     35%       13.6%        11.3%        24 (8.6%)
Metal3     35%       16.7%        13.1%        21 (9.4%)
Metal4     35%       14.1%        11.0%        24 (7.2%)
Metal5     35%       13.6%        9.1%         24 (4.9%)
TopMetal1  25%       met          23.5%        none
TopMetal2  25%       met          0%           none
=========  ========  ===========  ===========  =====================================

The partition has no TopMetal2 of its own; at the top, the TopMetal2
crossings over it bring that layer above its minimum.

Failing on bad input
--------------------

On the layouts of ``checks/deck_cases.py``, ``checks/kit_deck.py`` failed
as it should::

    kit deck: FAIL, antenna-strict on antenna_case, 7 markers judged
    kit deck: FAIL, density on density_case, 1 markers judged, 8 minimum-density markers left to the chip's fill

The kit's own antenna deck, run unchanged on the antenna case, left no
marker: its diode joins the gate's net only through Metal2.

Not checked
-----------

No fill was drawn, so the minimum densities after the chip's fill were not
checked. The density and antenna decks read the GDS alone; the kit's main
rule deck and LVS are sign-off's (``release-5.rst``). The stricter antenna
reading counts a diode from the layer that reaches it, but it does not count
the area of lower layers out once a diode joins higher up, so a marker would
repeat on every layer above the one where it arises; with no marker, that
did not matter here.
