# Glazing-SMS shadow sampler

`shadow_sampler` is the cascaded shadow-map sampler of an automotive cockpit GPU, one block
used by all six shader cores. It takes fragments in light space, picks the innermost of
four shadow-map cascades, fetches a 2x2 depth footprint from that cascade and the next,
compares and filters both, and returns an 8-bit lit fraction. It is hardened flat in ASAP7
at 1.0 GHz with two fragment lanes and eight 256x64 SRAMs. Release 1.1 adds a compare
direction to each cascade, 2.0 runs 1.1 at 1.2 GHz, 3.0 is a compact derivative in 80% of
the area with spare cells, 3.1 adds an outside control to it in metal alone, and 1.2
is 1.1 within a power budget of 55 mW, with the SRAM clocks and the configuration
copies gated. 4.0 is 1.2 with each SRAM bank held in two 256x32 SRAMs, sixteen in all,
for libraries whose 256-word macros are 32 bits wide at most.

![Floorplan of the routed 1.0 block](doc/images/floorplan.png)

The routed 1.0 block of *Sign-off 2*, coloured by the unit whose registers sit nearby. Two
SRAM rows enclose the band of read and held registers, with the lane fronts to the west.

## Targets and results

| Target | Limit | 1.0 (2ef8213) | 1.1 (2439d97) | 2.0 (c97073f) | 3.0 (017198d) | 3.1 (1818014) | 1.2 (56deded, [picture](doc/images/floorplan_1_2.png)) |4.0 (eed8136, [picture](doc/images/floorplan_4_0.png)) |
|---|---|---|---|---|---|---|---|---|
| Clock | 1.0 GHz (2.0: 1.2 GHz) at SS, 0.63 V, 100 C, 5% OCV | setup +49.4 ps | setup +13.2 ps | setup +22.2 ps | setup +28.2 ps | setup +28.4 ps | setup +36.1 ps |setup +42.1 ps |
| Hold | met at FF, 10 ps uncertainty | +4.5 ps | +3.8 ps | +3.6 ps | +2.5 ps | +2.5 ps | +0.8 ps |+3.0 ps |
| Peak throughput | 1.0 fragment per lane per cycle | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 |1.000 |
| Sustained throughput, workload | at least 0.8 | 0.922 | 0.922 | 0.922 | 0.922 | 0.922 | 0.922 |0.922 |
| Latency | at most 18 cycles (after 1.1: exactly 1.1's 14) | 14 | 14 | 14 | 14 | 14 | 14 |14 |
| Placed cells | about 50,000 | 51,504 | 51,647 | 55,014 | 51,218 | 51,218 (none added) | 51,247 |50,267 |
| Outline and pins | 1.3 to 1 (3.0: at most 22,186 um2, 1.0's ports, edges and order) | 189.864 x 146.070 um | 1.0's (frozen) | 1.0's with its pins (frozen) | 169.506 x 130.410 um, 22,105 um2, pins frozen on 1.0's | 3.0's (frozen) | 1.0's with its pins (frozen) |1.0's with its pins (frozen) |
| SLVT share | at most 28% | 7.2% | 7.2% | 19.2% | 4.0% | 4.0% | 5.4% |7.8% |
| Static IR drop | at most 2% per rail, SRAMs at 3 mW (2.0: 3.6 mW; 4.0: 1.5 mW a half) | 0.81% | 0.81% | 1.17% | 0.66% | 0.66% | 0.82% |0.70% |
| Power, workload (TT) | reported (1.2 and 4.0: at most 55 mW, registers 10 mW, clock tree 5 mW) | 67.5 mW | 67.6 mW | 81.1 mW | 67.5 mW | 67.6 mW | 45.0 mW (registers 8.77, clock tree 4.49) |49.7 mW (registers 8.82, clock tree 4.84) |
| Reserved M7 tracks | every third track empty | 989 of 989 free | 989 of 989 free | 989 of 989 free | 883 of 883 free | 883 of 883 free | 989 of 989 free |989 of 989 free |
| Scan | full scan, two modes | 24 chains deliver | 24 chains deliver at their new lengths | 24 chains deliver | 24 chains deliver, spares off the chains | 24 chains deliver, the 3 new flops on chains 0, 1 and 23 | 24 chains deliver, every new gate open in shift |24 chains deliver, both halves of a bank clocked in shift |
| Spare cells | 3.0: about 1% of the logic, within a stated distance | n/a | n/a | n/a | 504 in 42 clusters (1.0%), every row within 25.3 um | 26 used, 478 free and tied | n/a |n/a |
| Hand-off views | usable by the top level alone | Liberty within 1.0 ps of flat timing | Liberty within 1.0 ps of flat timing | Liberty of both modes within 0.67 ps | Liberty of both modes within 0.69 ps, every bit | Liberty of both modes within 0.69 ps, every bit | Liberty of both modes within 0.67 ps, every bit |Liberty of both modes within 1.76 ps, every bit |
| ECO changes | 1.1: ports, pins, outline, placement and tree frozen; 3.1: base layers and M6 to M9 frozen | n/a | 467 cells added, 324 removed, none moved | n/a, a new layout | n/a, a new layout | metal only, no cell added, removed, resized or moved, 56 nets on M2 to M5 | n/a, a new layout |n/a, a new layout |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |SIGNOFF PASS |

Each column comes from the release run of the commit in its heading, recorded as *Release
1.0* to *Release 3.1*, *Release 1.2* and *Release 4.0* in `runs/`. Each release run rebuilt a
signed-off layout (*Sign-off 2*, *ECO 1.1*, *Grade 2*, *Compact 3*, *Outside 2*, *Low power 2*
and *Split SRAM 2*)
and gave its figures. 3.1's SLVT share is 3.0's because no cell was added, removed or
resized. 4.0's release run rebuilt *Split SRAM 2* byte for byte and passed sign-off on
all seven configurations with `make signoff` ending in exit 0 (*Release 4.0*). 1.2's
release run passed sign-off on all six configurations, while its `make
signoff` ended with exit 2 on two checks of the grade and the derivative that ran before
their placed netlists were written, which 6f4de50 mends (*Release 1.2*).

## Open

`signoff/pending` is empty, so no target is open. These items are weak or unchecked:

- Paths into and out of the SRAMs rest on their typical-only timing view with a 10% derate,
  so those slacks are estimates, as are the SRAM power and the drop.
- The DRC deck ran on 57 of the die's 285 windows. ASAP7 has no antenna rules and no
  device-level LVS deck.
- 1.0 and 1.1 have no timing view of the shift mode. Their constraints leave the SRAM's
  setup and hold times without a derate and bound `ring_rst_n` by a core period, which the
  grade corrects (*Design review*, G4 and G6). Both releases stay as signed off.
- The views script, not the model writer, corrects the writer's setup arcs (*Integration
  notes*, Timing views). The shift models take `scan_en` free on the grade and held on the
  derivative, whichever meets flat timing.
- The bench does not time stalls and handshakes against 1.1, so 2.0 and 3.0 are cycle for
  cycle because their RTL is 1.1's (*Design review*, G1).
- The closure tables once read the worst setup end up to 5.2 ps from sign-off's (1.2),
  from two timer defaults that the sessions now set as sign-off does; the tables of 1.1,
  1.2 and 4.0 now agree within 0.2 ps, and 3.0's, 2.8 ps apart, were not timed again.
- In 1.2 the SRAMs' saving (18.5 mW) rests on the macro's abstract Liberty, which charges
  its clock energy on every edge, and one mutant of the draw survives, the reset value
  of a bank's `was_read`, which `make was-read-proof` shows can reach no output
  (*Verification*, Low-power build). Its hold at FF is narrow, +0.8 ps on the fill data
  into an SRAM.
- In 4.0 the draw leaves that survivor and a second one, tag table 0's clear enable
  with its group compare taken as false, which `make tag-clear-proof` shows equal to the
  release in functional mode (*Verification*, Split-SRAM build). The clock tree is
  0.16 mW under its 5 mW goal, the narrowest power margin, and the shift model at FF
  is 1.76 ps from flat timing against a limit of 2 ps. The SRAMs' doubled own power
  rests on the abstract Liberty, as in 1.2.
- 3.1 is the only functional ECO made from the spares (*Design review*, C1). A fix that
  needs more gates near one join point than its cluster holds has not been tried.

## Building and checking

`make ci` is the test command, and `.ci/run` installs what it needs and calls it. The
project needs the tools that `tools/README.rst` names with their versions and the steps
they run, OpenROAD-flow-scripts with its ASAP7 platform, KLayout for the pictures, and the
sign-off command `signoff`. `build/` may be a link to a cache folder, and every result
rebuilds from the committed files. `signoff run CONFIG` judges one release:

- `signoff/shadow_sampler.toml`: release 1.0, from `build/`
- `signoff/shadow_sampler_eco.toml`: release 1.1, the ECO in `build/eco/`
- `signoff/shadow_sampler_1200.toml`: release 2.0, the 1.2 GHz grade in `build/grade/`
- `signoff/shadow_sampler_compact.toml`: release 3.0, the compact derivative in `build/compact/`
- `signoff/shadow_sampler_compact_eco.toml`: release 3.1, the outside control in `build/compact_eco/`
- `signoff/shadow_sampler_low_power.toml`: release 1.2, the low-power build in `build/low_power/`
- `signoff/shadow_sampler_split_sram.toml`: release 4.0, the split-SRAM build in `build/split_sram/`

| Command | What it does |
|---|---|
| `make ci` | the derived constraints, model tests, the bench with coverage and mutants for 1.0 and 1.1, the hand mutants of 1.1's new logic, short runs at one and three lanes, reset runs from random starts, 1.0's synthesis, placement, placed checks, equivalence of the placed netlist and floorplan check, the check that the RTL of 2.0 and 3.0 is 1.1's, the bench runs, fault patches and lock-step runs of 3.1, 1.2 and 4.0, and for 5.0 short runs at three lanes, synthesis, placement, the kept exceptions, placed checks, equivalence of the placed netlist, early sign-off and floorplan check; it prints each step's time and the total |
| `make signoff` | every release from 1.0 to 5.0 built with its hand-off views in one stream, and the sign-off command on each configuration in a second one once its build and checks are done, with a log per step in `build/signoff_logs/`; besides the own checks and the floorplan check of every final layout it runs the placed checks, kept exceptions, equivalence of the placed netlist, floorplan check and early sign-off of 2.0, 3.0, 1.2, 4.0 and 5.0, 1.0's early sign-off, the grade's bench, coverage and mutants, the spare checks, 3.1's paired proof and fault run, the property check of 1.2's survivor and the reset paths of every derivative, and ends with each step's verdict and the MD5 of every final DEF against the released one |
| `make synth`, `make floorplan place cts grt route eco final`, `make layout` | release 1.0, a single stage or every stage, into `build/` |
| `make views`, `make own-checks` | 1.0's GDS, LEF, Liberty at SS and FF, netlist, SPEF and standalone SDC per mode and corner, read back and checked; the M7 track report, the Vt share, the scan shift run and the reset run |
| `make sim`, `make lanes`, `make closure-tables` | every bench run in the simulator, four-state, at two lanes and at one and three; worst paths by class and the named risks of a sign-off run |
| `make eco-all`, `make eco-sim`, `make eco-views`, `make eco-own-checks` | release 1.1, the ECO on 1.0's routed database into `build/eco/`, with its bench runs, views and own checks |
| `make grade-layout`, `make grade-sim`, `make grade-views`, `make grade-own-checks` | release 2.0, 1.1's sources at 833 ps into `build/grade/`, with its bench runs, views of both modes and own checks |
| `make compact-layout`, `make compact-views`, `make compact-own-checks`, `make compact-spare-check` | release 3.0, 1.1's sources in the compact outline with spare cells into `build/compact/`, with its views, own checks and the spare check |
| `make low-power-layout`, `make low-power-views`, `make low-power-own-checks`, `make low-power-picture PICTURE_RUN=NAME` | release 1.2, 1.1's sources with the clock gates of `low_power/rtl.patch`, into `build/low_power/`, with its views, own checks and picture |
| `make split-sram-layout`, `make split-sram-views`, `make split-sram-own-checks`, `make split-sram-picture PICTURE_RUN=NAME` | release 4.0, 1.2's sources with each bank in two 256x32 SRAMs (`split_sram/rtl.patch`), into `build/split_sram/`, with its views, own checks and picture |
| `make was-read-proof`, `make tag-clear-proof` | the property checks of the surviving mutants of 1.2 and 4.0, each with a failing control (SymbiYosys; not in CI) |
| `make clock-power`, `make stage-classes` | the power estimate of a layout stage with the new gates at their workload share, and the worst slack by class of endpoint at a stage |
| `make compact-eco-src compact-eco-synth spare-eco` | release 3.1, the patched sources, their synthesis and the metal-only ECO on 3.0's routed block into `build/compact_eco/` |
| `make compact-eco-sim`, `make outside-mutants`, `make compact-eco-views`, `make compact-eco-final-spare-check`, `make spare-eco-wiring`, `make spare-eco-paths` | 3.1's bench runs, the fault patches of its new logic, its views of both modes, the spare check against 3.0's layout, the touched nets' wiring by layer before and after, and the worst setup and hold through the new nets |
| `make picture`, `make eco-picture`, `make grade-picture`, `make compact-picture`, `make compact-eco-picture`, each with `PICTURE_RUN=NAME` | the floorplan pictures of 1.0, 1.1, 2.0, 3.0 and 3.1 |
| `make area-accounting`, `make congestion-map`, `make sdc-derived`, `make reset-paths` | area by cell class and hold buffers by cause; the global router's usage per gcell (needs matplotlib); the derived constraints against their template; each reset to the handshake outputs that it gates |
| `make model` | the protocol models (needs the Debian package rumur; not in CI) |

## Documents

- `doc/specification.rst`: arithmetic, pipeline, buffers, ring, clocks, resets, floorplan and the derived sizes
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: pins, halo, reserved tracks, clocks, budgets, views, ring, resets, scan and power for the top level
- `doc/verification.rst`: the test plan and the project's own checks
- `doc/model.rst`: the reference and throughput models
- `doc/protocol_models.rst`: the protocol models
- `doc/design_review.rst`: the review findings and what covers each
- `doc/eco_1.1.rst`: the plan of the release 1.1 ECO
- `doc/eco_3.1.rst`: the plan of the release 3.1 metal-only ECO
- `doc/release_1.0.rst`: release 1.0, its contents, checks, figures and known limits
- `doc/release_1.1.rst`: release 1.1, the compare direction by functional ECO
- `doc/release_2.0.rst`: release 2.0, the 1.2 GHz grade
- `doc/release_3.0.rst`: release 3.0, the compact derivative with spare cells
- `doc/release_3.1.rst`: release 3.1, the outside control in metal alone
- `doc/release_1.2.rst`: release 1.2, the low-power build
- `doc/release_4.0.rst`: release 4.0, the split-SRAM build
- `runs/`: the run table and a record of each run that decided something
