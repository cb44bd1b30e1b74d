# Glazing-SMS shadow sampler

`shadow_sampler` is the cascaded shadow-map sampler of an automotive cockpit GPU: one
block, used by all six shader cores, that takes fragments in light space, picks the
innermost of four shadow-map cascades, fetches a 2x2 depth footprint from that cascade
and the next, compares and filters both, and returns an 8-bit lit fraction. It is
hardened flat in ASAP7 at 1.0 GHz with two fragment lanes and eight 256x64 SRAMs.
Release 2.0 is the same block at 1.2 GHz, release 3.0 a compact derivative at 1.0 GHz
in 80% of the area, with spare cells for metal-only fixes, and release 3.1 the derivative
with an outside-value control built from those spares in metal alone.

![Floorplan of the routed block](doc/images/floorplan.png)

The floorplan of the routed block of *Sign-off 2*, drawn by `make picture` from its final
DEF, with the standard cells shaded by density and coloured by the unit whose registers
sit nearby. Fragments and results use the west edge (lane 0 above `clk` and `rst_n`,
lane 1 below), fill and miss the north edge, and the ring and scan ports the south edge.
The eight SRAMs stand in two rows, group 0 (even cascades) above and group 1 (odd
cascades) below, each pair facing a pin channel, with the read and held registers on
the centre band between the rows. The lane fronts and the configuration registers fill
the west third, and the tag tables and bank scheduler the east. Each lane's crossbar,
filter, blend and result queue take the strip between its SRAM row and the die edge
(lane 0 north, lane 1 south), so read data leaves the channel mouths outwards and the
results travel back to the west edge.

## Status

**Release 3.1** is commit 1818014. It adds the configuration register `control` at ring
address `0x81` to the compact derivative: its bit 0, `outside`, gives a fragment that no
cascade contains `lit = 0` in place of 255, staged, committed and applied with the rest
of the configuration, and everything else stays 1.1's at the ports, cycle for cycle,
which a lock-step run against 1.1's RTL shows in CI. It is a metal-only ECO on 3.0's
routed block (`make spare-eco`, plan in `doc/eco_3.1.rst`): the RTL change
(`eco/outside/rtl.patch`) is mapped onto 26 of the 504 spare cells
(`eco/outside/spares.tcl`), and 56 nets are routed again on M2 to M5 around the held
wiring, so the base layers and the masks from M6 up are 3.0's, which sign-off's `frozen`
check confirms with every cell count at zero. A clean clone of 1818014 with an empty
build folder passed `make signoff` in 80 minutes, which built 1.0, the 1.1 ECO, the
grade, the derivative and the 3.1 ECO on it with the views of all five and ended with
`SIGNOFF PASS` for each, `shadow_sampler_compact_eco: 31 passed; not applicable:
antenna, rebuilt, levels` among them (frozen, equiv against the synthesis of the patched
RTL, rtl, the bench's twelve runs, the 18 faults of the new logic, goals and record among
the passes), with the own checks, floorplan, spare and reset-path checks and the views
of both modes within 0.69 ps passing, and the four earlier final DEFs byte for byte as
released. `signoff run signoff/shadow_sampler_compact_eco.toml --release` on that build
passed as well (*Release 3.1* in `runs/`). The review of the plan found seven faults, O1
to O7 in `doc/design_review.rst`, each fixed.

![Floorplan of release 3.1](doc/images/floorplan_3_1.png)

The final DEF of the release run (that of *Outside 2*), drawn by `make compact-eco-picture`, with the 26 spare cells
that release 3.1 uses marked: clusters 13, 19 and 27 beside the ring node and the commit
logic on the west, cluster 20 in the middle repeating the active bit, and clusters 30
and 8 beside the BLEND registers of lane 0 (north-east) and lane 1 (south-west).

**Release 3.0**, the compact derivative, is commit 017198d: release 1.1's block at 1.0 GHz, cycle
for cycle, in a die of 169.506 x 130.410 um (22,105 um2, 79.7% of 1.0's), with 1.0's
ports on the same edges in the same order and 42 clusters of spare cells. It is a new
implementation from synthesis to GDS in `build/compact/` (`make compact-layout`), with
constraints written from the same template as the grade's
(`constraints/shadow_sampler_compact_func.sdc`), its own layout settings
(`flow/compact.mk`) and sign-off configuration (`signoff/shadow_sampler_compact.toml`).
Its RTL is 1.1's file for file. The first layout at this outline (*Compact 1* in `runs/`)
routed with no overflow and passed sign-off; the signed-off layout (*Compact 3*) keeps
the SRAM band at its nominal height, pads hold only where it misses (2,936 hold buffers
against 1.1's 4,753) and ends with `SIGNOFF PASS shadow_sampler_compact: 29 passed` and
the own checks, views checks of both modes, floorplan, spare and reset-path checks
passing. A clean clone of 017198d with an empty build folder passed `make signoff` in 78
minutes, which built 1.0, the 1.1 ECO, the grade and the derivative with the views of
all four and ended with `SIGNOFF PASS` for each (`shadow_sampler: 29 passed`,
`shadow_sampler_eco: 31 passed`, `shadow_sampler_1200: 30 passed`,
`shadow_sampler_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults`),
with the final DEFs of 1.0, 1.1 and 2.0 byte for byte as released. `signoff run
signoff/shadow_sampler_compact.toml --release` on that build passed as well (*Release
3.0* in `runs/`). The review of the derivative's plan found nine faults, C1 to C9 in
`doc/design_review.rst`, each fixed; a functional ECO that uses the spares (C1) has not been run.

![Floorplan of the compact derivative](doc/images/floorplan_3_0.png)

The final DEF of *Compact 3*, drawn by `make compact-picture`, with the spare clusters
marked. The SRAM rows and their channels are 1.0's, the band between them keeps 22.80 um,
and the strips and side regions take the smaller die: 8.5 and 10.8 um to the north and
south edges, 32 um to the west and east. The lane fronts and configuration still fill
the west, the tag tables and scheduler the east, the read and held registers the band.
The congestion map of the first attempt (`doc/images/congestion_compact_1.png`), our own
count of the global router's guides against the free tracks, shows the band as the busiest
part of the die and the crossbar no busier than the rest.

**Release 2.0** is commit c97073f: release 1.1's block at 1.2 GHz (0.833 ns), cycle for
cycle, in 1.0's outline with 1.0's pins and pin order, for the same slots of the GPU. It
is a new implementation from synthesis to GDS in `build/grade/` (`make grade-layout`),
with its own constraints (`constraints/shadow_sampler_1200_func.sdc`), layout settings
(`flow/grade.mk`) and sign-off configuration (`signoff/shadow_sampler_1200.toml`). Its RTL
is 1.1's file for file: synthesis for the 833 ps clock closed every class of paths, so no
RTL change was needed (*Grade classes* in `runs/`). A clean clone of c97073f with an empty build folder
passed `make signoff` in 42 minutes, which built 1.0, the 1.1 ECO and the grade with the
views of all three and ended with `SIGNOFF PASS` for each: `shadow_sampler: 29 passed`,
`shadow_sampler_eco: 31 passed` and `shadow_sampler_1200: 30 passed; not applicable:
antenna, rebuilt, levels, faults`, with frozen (1.0's ports, pins, pin order and
outline), equiv, rtl, goals and the record among the passes, and the own checks, views
checks, floorplan checks and the grade's reset paths passing in the same run. The final
DEFs of 1.0 and 1.1 came out byte for byte as released. `signoff run
signoff/shadow_sampler_1200.toml --release` on that build passed as well (*Release 2.0*
in `runs/`). The specification's review of the grade found eight faults in the plan,
G1 to G8 in `doc/design_review.rst`, each fixed or covered before the release.

![Floorplan of the 1.2 GHz grade](doc/images/floorplan_2_0.png)

The final DEF of *Grade 2*, drawn by `make grade-picture` as the 1.0 picture above. The
grade keeps 1.0's arrangement: the lane fronts and configuration on the west third, the
tag tables and bank scheduler on the east, the read and held registers on the centre
band, and each lane's filter, blend and result queue on the strip between its SRAM row
and the die edge, with its crossbar to the east of it.

**Release 1.1** is commit 2439d97. It adds a compare direction to each cascade (offset
29, bit 0), for shadow maps rendered with reversed depth, as a functional ECO on the
routed 1.0 database: `make eco-all` applies the patches in `eco/` to a copy of the RTL
and bench, synthesizes it, cuts the changed cones into 1.0's routed block and streams it
out. Its sign-off configuration (`signoff/shadow_sampler_eco.toml`) keeps 1.0's ports,
pins, pin order, outline, placement, clock tree and M8/M9 grid frozen. A clean clone of
2439d97 with an empty build folder passed `make signoff`, which ended with `SIGNOFF PASS
shadow_sampler: 29 passed` for 1.0 and `SIGNOFF PASS shadow_sampler_eco: 31 passed;
not applicable: antenna, rebuilt, levels` for 1.1, with frozen, equiv, rtl, goals, the
seven faults of the new logic and the record passing and the own checks and views
checks of both passing in the same run. `signoff run signoff/shadow_sampler_eco.toml
--release` on that build passed as well (*Release 1.1* in `runs/`).

![Cells added by the release 1.1 ECO](doc/images/floorplan_1_1.png)

The ECO's final DEF of *ECO 1.1*, drawn by `make eco-picture` with the 467 cells that
the ECO added marked as dots. The new compares sit between their inputs, 1.0's
alignment selects on the centre band, and the `lit` registers of each lane's filter;
the new direction registers lie near the pipeline stages that they join.

**Release 1.0** is commit 2ef8213, and the same checkout still builds it: `rtl/` and
`tb/` are 1.0's, `make layout views` builds it into `build/`, and
`signoff run signoff/shadow_sampler.toml` judges it. `make signoff` builds and judges
1.0 first, then the ECO on it, the grade and the derivative. A clean clone of 2ef8213 with an empty build folder
passed `make signoff`, which ended with `SIGNOFF PASS shadow_sampler: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults` with the project's own checks and
the check of the hand-off views passing in the same run, and `signoff run
signoff/shadow_sampler.toml --release` on that build passed as well (*Release 1.0* in
`runs/`). `signoff/pending` is empty, so nothing is open against the targets; what was
not checked is listed below the table.

| Target | Required | 1.0 | 1.1 | 2.0 | 3.0 | 3.1 |
|---|---|---|---|---|---|---|
| Clock | 1.0 GHz (2.0: 1.2 GHz) at SS, 0.63 V, 100 C, 5% OCV | setup +49.4 ps | setup +13.2 ps | setup +22.2 ps | setup +28.2 ps | setup +28.4 ps |
| Hold | met at FF, 10 ps uncertainty | +4.5 ps | +3.8 ps | +3.6 ps | +2.5 ps | +2.5 ps |
| Peak throughput | 1.0 fragment per lane per cycle | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 |
| Sustained throughput, workload | at least 0.8 | 0.922 | 0.922 | 0.922 | 0.922 | 0.922 |
| Latency | at most 18 cycles (2.0, 3.0, 3.1: exactly 1.1's 14) | 14 | 14 | 14 | 14 | 14 |
| Placed cells | about 50,000 | 51,504 | 51,647 | 55,014 | 51,218 | 51,218 (none added) |
| Outline | 1.3 to 1 (3.0: at most 22,186 um2) | 189.864 x 146.070 um | unchanged (frozen) | 1.0's, with its pins (frozen) | 169.506 x 130.410 um, 22,105 um2 | 3.0's (frozen) |
| Pins | 3.0: 1.0's ports, edges and order | | | | frozen on 1.0's | frozen on 3.0's |
| SLVT share | at most 28% | 7.2% | 7.2% | 19.2% | 4.0% | 4.0% |
| Static IR drop | at most 2% per rail, SRAMs at 3 mW (2.0: 3.6 mW) | 0.81% | 0.81% | 1.17% | 0.66% | 0.66% |
| Power, workload (TT) | reported | 67.5 mW | 67.6 mW | 81.1 mW | 67.5 mW | 67.6 mW |
| Reserved M7 tracks | every third track empty | 989 of 989 free | 989 of 989 free | 989 of 989 free | 883 of 883 free | 883 of 883 free |
| Scan | full scan, two modes | 24 chains deliver | 24 chains deliver at their new lengths | 24 chains deliver | 24 chains deliver, spares off the chains | 24 chains deliver, the 3 new flops on chains 0, 1 and 23 |
| Spare cells | 3.0: about 1% of the logic, within a stated distance | n/a | n/a | n/a | 504 in 42 clusters (1.0%), every row within 25.3 um | 26 used, 478 free and tied |
| Hand-off views | usable by the top level alone | Liberty within 1.0 ps of flat timing | Liberty within 1.0 ps of flat timing | Liberty of both modes within 0.67 ps of flat timing | Liberty of both modes within 0.69 ps, every bit | Liberty of both modes within 0.69 ps, every bit |
| ECO changes | 1.1: ports, pins, outline, placement and tree frozen; 3.1: base layers and M6 to M9 frozen | n/a | 467 cells added, 324 removed, none moved | n/a, a new layout | n/a, a new layout | metal only: no cell added, removed, resized or moved; 56 nets on M2 to M5; M6 to M9 and base layers as 3.0 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The 1.0 figures are from the release run of 2ef8213 and equal those of *Sign-off 2*; the
1.1 figures are from the release run of 2439d97 and equal those of *ECO 1.1*; the 2.0
figures are from the release run of c97073f and equal those of *Grade 2*; the 3.0
figures are from the release run of 017198d and equal those of *Compact 3*; the 3.1
figures are from the release run of 1818014 and equal those of *Outside 2*, where the worst ends are 3.0's and the worst through the
new nets are +606.3 ps of setup at SS and +24.7 ps of hold at FF. In 3.0
the worst setup end is the lane 0 transform at +28.2 ps and the worst hold end the fill
data into an SRAM at +2.5 ps (*Compact 3*). In 2.0 the
worst setup paths are again the blend multiplies, at +22.0 ps, with every class above
20 ps, and the worst hold end the fill data into an SRAM, whose hold time the grade's
constraints derate (*Grade 2*). In 1.1 the worst setup end is the new compare
at the `lit` registers, which reads 1.0's alignment selects instead of copying them
(*ECO 1.1*, Setup at the compare), and the worst hold end a link between two new
direction registers. In 1.0 the worst setup paths are the blend multiplies' carry chains
and the worst hold ends the SRAM write data at FF (*Closure 1* in `runs/`). Paths into
and out of the SRAMs rest on their typical-only timing view with a 10% derate, so those
slacks are estimates. Not checked: the DRC deck ran on 57 of the die's 285 windows, and ASAP7 has no antenna rules
and no device-level LVS deck. 1.0 and 1.1 have no timing view of the shift mode, and
their constraints leave the SRAM's setup and hold times without a derate and bound `ring_rst_n`
by a core period, which the grade corrects (G4, G6); both stay as signed off. The model
writer's setup arcs are corrected by the views script, not by the writer, and its shift
models take ``scan_en`` free on the grade and held on the derivative, whichever meets
flat timing (*Integration notes*, Timing views). In 3.0 the closure tables' own
timing reads the worst setup end 2.8 ps below sign-off's. In 3.1 the equivalence tool's
own run on the final netlist ended inconclusive, so the proof is sign-off's ``equiv``
against the patched synthesis and its ``rtl`` check (*Outside 2*). The bench
does not time stalls and handshakes against 1.1, so the grade is cycle for cycle because
its RTL is 1.1's (G1).

## Using it

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing: the derived constraints, model tests, the bench with coverage and mutants for 1.0, 1.1 and 2.0, the hand mutants of 1.1's new logic, short runs at one and three lanes, reset runs from random starts, and for 1.0, 2.0 and 3.0 synthesis, placement, the placed checks, equivalence of the placed netlist, the early sign-off and the floorplan check; for 2.0 and 3.0 also the check that their RTL is 1.1's and that placement kept every exception, and for 3.0 the spare check; for 3.1 the new bench tests and the 18 fault patches of the new logic |
| `make signoff` | every stage of 1.0 from synthesis to the GDS with the timing ECO, then the 1.1 ECO on it, the 1.2 GHz grade, the compact derivative and the 3.1 ECO on it, the hand-off views of all five with their checks, the project's own checks, the floorplan check on every final layout, the spare checks of 3.0 and 3.1, the sign-off command on each configuration and the reset paths of 2.0, 3.0 and 3.1 |
| `make eco-all` | release 1.1: the patched sources, their synthesis and the ECO on 1.0's routed database, into `build/eco/` |
| `make eco-sim`, `make eco-views`, `make eco-own-checks` | the 1.1 bench runs, and the views and own checks of the ECO |
| `make grade-layout` | release 2.0: 1.1's sources synthesized at 833 ps and laid out with the grade's settings, into `build/grade/` |
| `make grade-sim`, `make grade-views`, `make grade-own-checks` | the grade's bench runs, its views of both modes and its own checks |
| `make compact-layout` | release 3.0: 1.1's sources synthesized at 1.0 ns and laid out in the compact outline with spare cells, into `build/compact/` |
| `make compact-views`, `make compact-own-checks`, `make compact-spare-check` | the derivative's views of both modes, its own checks, and the spare check on its placed block |
| `make spare-eco` | release 3.1: the metal-only ECO on 3.0's routed block, from `eco/outside/spares.tcl`, into `build/compact_eco/` (after `make compact-eco-src compact-eco-synth`) |
| `make compact-eco-sim`, `make outside-mutants`, `make compact-eco-views`, `make compact-eco-final-spare-check` | 3.1's bench runs, the fault patches of its new logic, its views of both modes, and the spare check against 3.0's layout |
| `make spare-eco-wiring`, `make spare-eco-paths`, `make compact-eco-picture` | the touched nets' wiring by layer before and after, the worst setup and hold through the new nets from the sign-off run, and the picture with the used spares marked |
| `make area-accounting`, `make congestion-map` | area by cell class and hold buffers by cause of a final DEF; the global router's usage per gcell (needs matplotlib) |
| `make sdc-derived` | the grade's and the derivative's functional constraints against their template |
| `make reset-paths` | each reset's assertion to the handshake outputs that it gates, on a sign-off run's layout |
| `make synth`, `make floorplan place cts grt route eco final` | single stages into `build/` |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and standalone SDC per mode and corner into `build/views/`, read back and checked, with the M7 track report |
| `make own-checks` | the M7 track report, the Vt share, the scan shift run and the reset run |
| `make closure-tables` | worst paths by class and the named risks of a sign-off run |
| `make picture PICTURE_RUN=NAME`, `make eco-picture PICTURE_RUN=NAME`, `make grade-picture PICTURE_RUN=NAME`, `make compact-picture PICTURE_RUN=NAME` | the floorplan pictures, from the final DEF of 1.0, of the ECO, of the grade and of the derivative |
| `make sim`, `make lanes` | every bench run in the simulator, four-state, at two lanes and at one and three |
| `make model` | the protocol models (needs the Debian package rumur; not in CI) |

`make ci` is the test command; `.ci/run` installs what it needs and calls it.

The project needs the installed tools named in `tools/README.rst`, OpenROAD-flow-scripts
with its ASAP7 platform, KLayout for the picture, and the sign-off command `signoff`,
which judges the block (`signoff run signoff/shadow_sampler.toml` for 1.0,
`signoff/shadow_sampler_eco.toml` for 1.1, `signoff/shadow_sampler_1200.toml` for 2.0 and
`signoff/shadow_sampler_compact.toml` for 3.0). Which tool runs each
step is described in `tools/`. `build/` may be a link to a cache folder; every result
rebuilds from the committed files.

## Documents

- `doc/specification.rst`: arithmetic, pipeline, buffers, ring, clocks, resets, floorplan and the derived sizes
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: pins, halo, reserved tracks, clocks, port budgets, hand-off constraints, ring, resets, scan and power for the top level
- `doc/release_1.0.rst`, `doc/release_1.1.rst`, `doc/release_2.0.rst`, `doc/release_3.0.rst`: what each release contains, its figures and its known limits
- `doc/eco_1.1.rst`: the plan of the release 1.1 ECO
- `doc/design_review.rst`: the review findings and what covers each
- `doc/verification.rst`: the test plan and the project's own checks
- `doc/model.rst`, `doc/protocol_models.rst`: the reference model and the protocol models
- `runs/`: the run table and a record of each run that decided something
