Mutants with the timed runs and the monitors
============================================

The timed BIST, broadcast and reset runs (``mutants-1.rst``) and the bench
monitors were built on separate branches and merged at commit ``cfeb5e9``.
This run judges the merged bench. Each level ran from the project root with::

    signoff run signoff/ics_top.toml -j 4 --only lock,design,bench,mutants,coverage --out build/so/mut-top
    signoff run signoff/ics_path.toml -j 3 --only lock,design,bench,mutants,coverage --out build/so/mut-path

::

    PASS  mutants      2 of 2 items passed, 450 s                        (ics_top)
    OPEN  mutants      1 of 2 items passed, 170 s                        (ics_path)

=================================  ==============  ==============  ==============
Figure                             d5e0637         mutants-1       cfeb5e9
=================================  ==============  ==============  ==============
top, all modules (bar 26 of 30)    24              26              26
top, control logic (bar 14 of 20)  15              15              16
path, all modules (bar 26 of 30)   23              24              24
path, control logic (bar 14)       16              16              17
top coverage, lines and branches   98.1%, 96.9%    99.1%, 97.8%    99.1%, 97.8%
=================================  ==============  ==============  ==============

The merge adds top 112 (control) and path 98 (control) to the caught: the
third run of bist carries traffic while BIST runs, and the delay-line
model's pin check stops the run on a functional access while A_BIST_EN is
high. The bound SRAM and partition monitors catch top 17 and path 7, 12, 28,
100 and 102 in ``make bench-monitors``, but the sign-off bench may not reach
inside the design, so they are not in its file lists and count nothing here.

The partition stays two short of its bar. Its survivors over all modules are
path 2, 7, 9, 12, 13 and 28, each with its reason in the bench guide (section
Known weaknesses).

Not run here: gatesim, and the layout-stage checks that read the delay-line
model. The release run covers them.
