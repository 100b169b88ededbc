Release 2.1
===========

Revision 3 was built from a clean checkout of commit 2f3cbeb with an empty
build folder and an empty HOME, at four layout threads, in a clone beside
the limits of the specification, so that ``lock`` was compared. The run
was ``make synth layout backend eco``, which builds the 2.0 layout and the
ECO on it, then ``make signoff`` (which found every stage up to date, ran the
sign-off command on both configurations and every project script on both
layouts) beside ``signoff run signoff/kumara_eco.toml --release``, then
``make handoff``, ``make eco-paths``, ``make handoff-docs`` and ``make
readme-image``. ``make antenna-strict`` on the ECO GDS was started by hand
once that GDS was built, beside the two sign-off runs.

The 2.0 layout of the run is the released one: its final DEF has the same
SHA-256 as that of the release 2.0 build. The ECO layout is that of the
record run (run record Release 2.1: the revision 3 change as a metal-only
ECO on the 2.0 layout), with the same final DEF.

The run took 7,034 s, of which ``make signoff`` and the release run beside
it took 6,091 s.

Two earlier release runs were stopped. The one on commit e0d6c3b was
stopped during the 2.0 layout, once the ECO's project scripts had been seen
to fail on the utilization check, which read the ECO folder for a placement
that the ECO does not make (fixed in ef06797). The one on commit ef06797
reached the ECO's sign-off, which failed ``design`` and could not run the
bench, coverage and mutants, because ``make eco`` built the ECO layout
without the patched sources and their synthesis, which only the sign-off
configuration and the equivalence check read. In the working folder they
had been there from earlier runs. Commit 2f3cbeb makes ``make eco`` build
them.

Runs
----

::

   2f3cbeb  make synth layout backend eco   exit 0, 692 s
            make signoff            SIGNOFF PASS kumara: 30 passed; not applicable: frozen, rebuilt, levels, faults
                                    SIGNOFF PASS kumara_eco: 31 passed; not applicable: rebuilt, levels, faults
                                    every project script passed on both layouts
            signoff --release       SIGNOFF PASS kumara_eco: 31 passed; not applicable: rebuilt, levels, faults
                                    (lock compared, record 18 of 18)
            make antenna-strict     PASS no antenna marker, limit 220 (ECO GDS, 1,090 s)
            make handoff            exit 0, every view check of both layouts passed, the timing
                                    models meet the output link (arcs within 13 ps of flat timing)
            make eco-paths          exit 0, the table of run record eco_2_1 to the picosecond
            make handoff-docs       exit 0, flat timing within 2.0 ps of sign-off, the named
                                    recovery path 2.1444 ns flat, 2.1788 ns with sign-off's credit
                                    against sign-off's 2.1772 ns,
                                    every agreement case failing as it must
            make readme-image       exit 0

Both sign-off runs of ``make signoff`` and the release run gave the ECO
layout the worst figures of 2.0: setup +1.091 ns, hold +0.039 ns, power
29.37 mW, and a static drop of 0.26% (3.15 mV) on VDD and 0.21% (2.54 mV)
on VSS. The frozen check found 0 changes in each of its 14 items, with 51
nets rerouted and no cell added, removed, moved or resized. The release run
leaves out the kit's extra DRC rules for a design of this size. They ran,
with no marker, in ``make signoff`` of the same build.

The project scripts on the ECO layout printed::

   PASS insertion delay 2.226 ns from the pad at the slow corner, target at most 3.5 ns
   PASS skew 0.264 ns at the slow corner with internal delays, target at most 0.6 ns
   PASS insertion delay 0.958 ns from the pad at the fast corner, target at most 3.5 ns
   PASS skew 0.139 ns at the fast corner with internal delays, target at most 0.6 ns
   PASS hold buffer share 0.74 % of the standard cell area, target under 8 %
   SCAN PASS: 6 chains, 5010 shift cycles
   chain polarity: 5962 hops in 6 chains, each from the previous flop, none inverted
   ID 0x4b530301, STATUS 0x00000f11, 6207 output samples, 0 unknown
   XPROP PASS
   pad check of build/eco/pnr/final.def with doc/bonding.csv: 0 failed
   PASS utilization 56.34 % at the floorplan, target 56.0 % +- 0.5
   layout: exit 0, 20107 points compared, 5981 and 6017 registers
   faulty: exit 1, 20107 points compared, 5981 and 6017 registers
   PASS only allowed layers differ: Metal2.drawing 10/0, Metal2.filler 10/22, Via1.drawing 19/0,
     Via2.drawing 29/0, Metal3.drawing 30/0, Metal3.filler 30/22 (106 s)

and on the 2.0 layout the figures of release 2.0, with ID 0x4b530201 and
the same chain polarity line. Each check's planted case failed as it must
(a cut chain, a chain buffer made an inverter, a swapped gate, squares
planted on Activ, Metal4, TopMetal1 fill and an unnamed layer).
