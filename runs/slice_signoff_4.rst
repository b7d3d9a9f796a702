Slice sign-off 4 (release)
==========================

``signoff run signoff/hbf_slice.toml -j 4 --release`` at commit 8beee63, on the slice layout
rebuilt from an empty build folder at commit ff0c2e2 (its DEF is that of slice sign-off 3), with the
stronger power virus of commit 64d7e6a. Its power figure was written to the record first by
``--only power,ir --record`` (58.18 to 59.80 mW).

::

    PASS  slack        36 of 36 items passed, 1295 s
    PASS  power        3 of 3 items passed, 1416 s
    PASS  ir           2 of 2 items passed, 1585 s
    PASS  drc          3 of 3 items passed, 2954 s
    PASS  mutants      2 of 2 items passed, 3301 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hbf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ====================  ====================
figure                      slice sign-off 3      slice sign-off 4
==========================  ====================  ====================
setup slack, SS             +21.6 ps              +21.6 ps
hold slack, FF              +8.0 ps               +8.0 ps
virus power                 58.18 mW              59.80 mW
static drop                 0.162%                0.162% (1.02 mV)
coverage, lines / branches  99.3% / 98.3%         99.3% / 98.3%
mutants, all / control      100% / 90%            100% / 90%
cell area                   6,158 um2             6,158 um2
==========================  ====================  ====================

The worst setup path is the same as in slice sign-off 3. The run took 55 minutes beside the
project's power-ratio simulations. The abstract's supply pins in pieces change the LEF only, which
this run does not read.
