Mutants after the timed BIST runs
=================================

The sign-off mutants check of commit ``d5e0637`` caught 24 of 30 mutants at
the top and 23 of 30 in the partition, both under the bar of 26. Three
survivors needed behaviour that the interface specification did not time: a
BIST drain of 7 cycles in place of 15 (top 22), which only shortens BIST, a
swap that follows every frame_block in u_path_00 (path 4), which shows only
when BIST cuts a broadcast while traffic flows, and the second stage of the
access acknowledge synchronizer left out of reset (top 10), which shows only
when rst_n falls while an acknowledge returns.

The fix is in the specification, the model and the cases, and the RTL is
unchanged. The interface specification now gives the BIST run to the cycle,
the broadcast against the block start with what a BIST start does to it, the
sample edge of a crossing access, and an immediate answer to any access while
rst_n is low (commit ``b719835``). The model runs every access at its sample
edge and BIST to the cycle (``aab9fc2``), the bench checks the answer under
rst_n (``0d8faff``), and the bist, bist_fault and resets cases carry the timed
runs (``ac581f4``). The sign-off takes twelve runs at most, so no run was
added. Each level ran from the project root with::

    signoff run signoff/ics_top.toml -j 2 --only lock,design,bench,mutants,coverage --out build/so/mut-top
    signoff run signoff/ics_path.toml -j 2 --only lock,design,bench,mutants,coverage --out build/so/mut-path

The top's run caught its two and failed only on the pending row that had
become empty:

::

    FAIL  mutants      2 of 3 items passed, 824 s
            fail pending/all: nothing fails under the pending row ics_top:mutants:all: remove the row

With the row removed from ``signoff/pending`` (this commit), the same run
into ``build/so/mut-top-2`` passed:

::

    PASS  mutants      2 of 2 items passed, 770 s
    SIGNOFF PARTIAL ics_top (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...

The partition's run caught path 4 in the bist run and stays open:

::

    OPEN  mutants      1 of 2 items passed, 211 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

=======================================  ===============  ===============
Figure                                   Before           After
=======================================  ===============  ===============
top, mutants over all modules            24 of 30         26 of 30
top, mutants in control logic            15 of 20         15 of 20
partition, mutants over all modules      23 of 30         24 of 30
partition, mutants in control logic      16 of 20         16 of 20
top, lines and branches covered          98.1%, 96.9%     99.1%, 97.8%
partition, lines and branches covered    100%, 100%       100%, 100%
bench, all runs in Verilator             2.15 s           2.33 s
=======================================  ===============  ===============

The before column is the same command at ``d5e0637`` into
``build/so/base-top`` and ``build/so/base-path``, and the bench time is the
sign-off's figure of the top. The mutants caught were top 10 (by resets),
top 22 (by bist_fault) and path 4 (by bist). ``tb/README.rst`` lists the
survivors with their reasons, and the design review records the write-back
retry that no sequence reaches (finding B-1) and two oddities of the sweep
after BIST (B-2 and B-3).

Each new check was also seen to fail on a broken copy of the RTL in a scratch
folder, in Verilator and in the four-state simulator, and the clean RTL
passed all twelve runs in both. A scratch copy of the bench that stops both
clocks through rst_n showed no port difference for the other lost resets.
The gatesim check was not rerun, and the timed reads hold only at the
bench's default clk period.
