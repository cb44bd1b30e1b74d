"""Write tests/faults/low_power_*.patch, each a one-line change of low_power/rtl.patch.

Run it again whenever low_power/rtl.patch changes: the fault script refuses a patch that
applies at an offset. The text after the meaning says which runs caught the fault.
"""
import difflib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE = ROOT / "low_power" / "rtl.patch"

# name: (old added line, new added line, first line)
FAULTS = {
    "macro_open": ("+    .enable    (chip_enable),", "+    .enable    (1'b1),",
                   "the SRAM macros' gates held open"),
    "macro_shut": ("+    .enable    (chip_enable),", "+    .enable    (1'b0),",
                   "the SRAM macros' gates held shut"),
    "macro_fill_only": ("+    .enable    (chip_enable),", "+    .enable    (write_enable),",
                        "the SRAM macros' gates open for a fill write only, never for a read"),
    "macro_read_only": ("+    .enable    (chip_enable),", "+    .enable    (chip_enable && !write_enable),",
                        "the SRAM macros' gates open for a read only, never for a fill write"),
    "macro_ungated": ("+    .clk     (macro_clock),", "+    .clk     (clk),",
                      "the SRAM macros clocked from clk, their gates' outputs left unused"),
    "pending_open": ("+    .enable    (load || rst),", "+    .enable    (1'b1),",
                     "the pending copy's gate held open"),
    "pending_shut": ("+    .enable    (load || rst),", "+    .enable    (1'b0),",
                     "the pending copy's gate held shut"),
    "pending_reset_lost": ("+    .enable    (load || rst),", "+    .enable    (load),",
                           "the pending copy's gate without the core reset term"),
    "active_open": ("+    .enable    (apply || rst),", "+    .enable    (1'b1),",
                    "the active copy's gate held open"),
    "active_shut": ("+    .enable    (apply || rst),", "+    .enable    (1'b0),",
                    "the active copy's gate held shut"),
    "active_reset_lost": ("+    .enable    (apply || rst),", "+    .enable    (apply),",
                          "the active copy's gate without the core reset term"),
    "staging_open": ("+    .enable    (register_write || logic_reset),", "+    .enable    (1'b1),",
                     "the ring node's staging gate held open"),
    "staging_shut": ("+    .enable    (register_write || logic_reset),", "+    .enable    (1'b0),",
                     "the ring node's staging gate held shut"),
    "staging_reset_lost": ("+    .enable    (register_write || logic_reset),", "+    .enable    (register_write),",
                           "the ring node's staging gate without the node's reset term"),
    "held_open": ("+        .enable    (read_enable[g][b]),", "+        .enable    (1'b1),",
                  "the held words' gates held open"),
    "held_shut": ("+        .enable    (read_enable[g][b]),", "+        .enable    (1'b0),",
                  "the held words' gates held shut"),
    "request_open": ("+    .enable    (start),", "+    .enable    (1'b1),",
                     "the miss request registers' gate held open"),
    "request_shut": ("+    .enable    (start),", "+    .enable    (1'b0),",
                     "the miss request registers' gate held shut"),
}


# Which runs caught each fault, from the last run of tests/low_power_mutants.py
CAUGHT = {
    "active_open": "caught by the gate checks in every test, and by the bench's own checks in the commit, flip, core_reset, ring_reset, both_resets and random tests",
    "active_reset_lost": "caught by the gate checks in every test, and by the bench's own checks in the core_reset, compare_reset, both_resets and random tests",
    "active_shut": "caught in every test, by the bench's own checks too",
    "held_open": "caught by the gate checks in every test, and by the bench's own checks in 13 of the 18",
    "held_shut": "caught in every test, by the bench's own checks too",
    "macro_fill_only": "caught in every test, by the bench's own checks too",
    "macro_open": "caught by the gate checks alone, in every test",
    "macro_read_only": "caught in every test, by the bench's own checks too",
    "macro_shut": "caught in every test, by the bench's own checks too",
    "macro_ungated": "caught by the gate checks alone, in every test",
    "pending_open": "caught by the gate checks in every test, and by the bench's own checks in the commit, flip, ring_reset and random tests",
    "pending_reset_lost": "caught by the gate checks alone, in every test",
    "pending_shut": "caught in every test, by the bench's own checks too",
    "request_open": "caught by the gate checks alone, in every test",
    "request_shut": "caught in every test, by the bench's own checks too",
    "staging_open": "caught in every test, by the bench's own checks too",
    "staging_reset_lost": "caught by the gate checks in every test, and by the bench's own checks in 11 of the 18, where staging keeps X from the start",
    "staging_shut": "caught in every test, by the bench's own checks too",
}


def main():
    lines = SOURCE.read_text().splitlines(keepends=True)
    for name, (old, new, meaning) in FAULTS.items():
        hits = [index for index, line in enumerate(lines) if line.rstrip("\n") == old]
        assert len(hits) == 1, (name, hits)
        changed = list(lines)
        changed[hits[0]] = new + "\n"
        diff = difflib.unified_diff(lines, changed, "a/low_power/rtl.patch", "b/low_power/rtl.patch", n=3)
        text = "".join(diff)
        first = f"deliberate test bug: {meaning}"
        first += f"; {CAUGHT[name]}"
        (ROOT / "tests" / "faults" / f"low_power_{name}.patch").write_text(f"{first}\nWritten by tests/low_power_faults.py.\n\n{text}")


if __name__ == "__main__":
    main()
