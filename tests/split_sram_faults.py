"""Write tests/faults/split_sram_*.patch, each a change of split_sram/rtl.patch.

Run it again whenever split_sram/rtl.patch changes: the fault script refuses a patch that
applies at an offset. The text after the meaning says which runs caught the fault.

Crossing the halves on the write side and the read side together stores each half in the
other macro and reads it back into place, so the bank behaves as before and that form is
left out. The swaps here cross one side only, so each changes the two lines of that side.
An address bit inverted, or two address bits exchanged, in one macro only renames its
words and is left out too.

The low macro's clock, enables and address are lines that the RTL patch keeps as context.
A fault of one of them turns that line into a removed one and its changed copy.
"""
import difflib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE = ROOT / "split_sram" / "rtl.patch"

# name: ((line of the patch, its changed copy), ...), first line
FAULTS = {
    "read_swapped": (
        (("+    .rd_out  (read_data[31:0])", "+    .rd_out  (read_data[63:32])"),
         ("+    .rd_out  (read_data[63:32])", "+    .rd_out  (read_data[31:0])")),
        "the read halves crossed, the low macro onto read_data[63:32] and the high onto [31:0], "
        "with the writes straight"),
    "write_swapped": (
        (("+    .wd_in   (write_data[31:0]),", "+    .wd_in   (write_data[63:32]),"),
         ("+    .wd_in   (write_data[63:32]),", "+    .wd_in   (write_data[31:0]),")),
        "the write halves crossed, write_data[63:32] into the low macro and [31:0] into the high, "
        "with the reads straight"),
    "high_written_low": (
        (("+    .wd_in   (write_data[63:32]),", "+    .wd_in   (write_data[31:0]),"),),
        "the high macro written with write_data[31:0]"),
    "high_enable_lost": (
        (("+    .ce_in   (chip_enable),", "+    .ce_in   (1'b0),"),),
        "the high macro's chip enable tied low"),
    "high_write_lost": (
        (("+    .we_in   (write_enable),", "+    .we_in   (1'b0),"),),
        "the high macro's write enable tied low, so fills reach the low macro alone"),
    "low_write_lost": (
        (("     .we_in   (write_enable),", "+    .we_in   (1'b0),"),),
        "the low macro's write enable tied low, so fills reach the high macro alone"),
    "high_address_stuck": (
        (("+    .addr_in (address),", "+    .addr_in ({address[7:1], 1'b0}),"),),
        "the high macro's address bit 0 stuck at 0"),
    "high_ungated": (
        (("+    .clk     (macro_clock),", "+    .clk     (clk),"),),
        "the high macro clocked from clk, the low one behind the gate"),
    "low_ungated": (
        (("     .clk     (macro_clock),", "+    .clk     (clk),"),),
        "the low macro clocked from clk, the high one behind the gate"),
}


# Which runs caught each fault, from the last run of tests/split_sram_mutants.py
CAUGHT = {
    "high_address_stuck": "caught in every test, by the bench's own checks alone",
    "high_enable_lost": "caught in every test, by the bench's own checks alone",
    "high_ungated": "caught by the gate checks alone, in every test",
    "high_write_lost": "caught in every test, by the bench's own checks alone",
    "high_written_low": "caught in every test, by the bench's own checks alone",
    "low_ungated": "caught by the gate checks alone, in every test",
    "low_write_lost": "caught in every test, by the bench's own checks alone",
    "read_swapped": "caught in every test, by the bench's own checks alone",
    "write_swapped": "caught in every test, by the bench's own checks alone",
}


def main():
    lines = SOURCE.read_text().splitlines(keepends=True)
    for name, (changes, meaning) in FAULTS.items():
        edits = {}
        for old, new in changes:
            hits = [index for index, line in enumerate(lines) if line.rstrip("\n") == old]
            assert len(hits) == 1, (name, old, hits)
            edits[hits[0]] = ([f"-{old[1:]}\n"] if old.startswith(" ") else []) + [new + "\n"]
        changed = [text for index, line in enumerate(lines) for text in edits.get(index, [line])]
        diff = difflib.unified_diff(lines, changed, "a/split_sram/rtl.patch", "b/split_sram/rtl.patch", n=3)
        text = "".join(diff)
        first = f"deliberate test bug: {meaning}"
        first += f"; {CAUGHT[name]}"
        (ROOT / "tests" / "faults" / f"split_sram_{name}.patch").write_text(
            f"{first}\nWritten by tests/split_sram_faults.py.\n\n{text}")


if __name__ == "__main__":
    main()
