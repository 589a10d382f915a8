import argparse
import os
import re
import sys

# Each mutant is a list of (old, new) edits on one RTL file, and every old text must occur exactly once.
MUTANTS = {
    # step counts on while no pass runs
    "step": ("fold_window_sequencer.sv", [
        ("          read_address <= read_address - 8'(GROUPS);\n"
         "        end\n"
         "      end\n"
         "    end\n"
         "  end\n",
         "          read_address <= read_address - 8'(GROUPS);\n"
         "        end\n"
         "      end\n"
         "    end else begin\n"
         "      step <= chunk_done ? '0 : step + 1'b1;\n"
         "    end\n"
         "  end\n"),
    ]),
    # bit 1 of the drain counter's next value inverted in every cycle
    "drain": ("fold_window_sequencer.sv", [
        ("  always_ff @(posedge clk) begin\n"
         "    if (clear) begin\n"
         "      reading <= 1'b0;\n"
         "      drain <= '0;\n",
         "  always_ff @(posedge clk) begin\n"
         "    drain <= drain ^ 5'd2;\n"
         "    if (clear) begin\n"
         "      reading <= 1'b0;\n"
         "      drain <= 5'd2;\n"),
        ("      drain <= 5'(DRAIN_CYCLES);\n", "      drain <= 5'(DRAIN_CYCLES) ^ 5'd2;\n"),
        ("      drain <= drain - 1'b1;\n", "      drain <= (drain - 1'b1) ^ 5'd2;\n"),
    ]),
    # the drain ends after 8 cycles, before the serializer is empty
    "drain_short": ("fold_window_sequencer.sv", [
        ("      drain <= 5'(DRAIN_CYCLES);\n", "      drain <= 5'd8;\n"),
    ]),
    # rep_data is not 0 between reports, which the partition bench catches
    "rep_idle": ("fold_frame_control.sv", [
        ("    end else begin\n"
         "      rep_valid <= 1'b0;\n"
         "      rep_data <= '0;\n",
         "    end else begin\n"
         "      rep_valid <= 1'b0;\n"
         "      rep_data <= 16'h0800;\n"),
    ]),
    # the report words shift in every cycle, not only under rep_valid
    "words_always": ("sync_report.sv", [
        ("    .enable      (word_valid),\n", "    .enable      (1'b1),\n"),
    ]),
    # mutant 95 of the top: every fold SRAM read is followed by a write from the held write register
    "write_pending": ("sync_marker_fold.sv", [
        ("      write_pending <= read_request && write_request;\n",
         "      write_pending <= read_request && 1'b1;\n"),
    ]),
}


def rename(text, names, suffix):
    for name in names:
        text = re.sub(r"\b" + name + r"\b", name + suffix, text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Write mutated copies of RTL files and of the files above them.")
    parser.add_argument("mutants", nargs="*", choices=sorted(MUTANTS), help="none gives a plain renamed copy")
    parser.add_argument("--rtl", default=".", help="folder of the RTL as written")
    parser.add_argument("--out", default=".", help="folder for the copies")
    parser.add_argument("--parents", nargs="*", default=[], help="files that instantiate a mutated module, up to the proof's top")
    parser.add_argument("--suffix", default="_mutant", help="added to the name of every copied module")
    args = parser.parse_args()

    copies = {}
    for name in args.parents:
        with open(os.path.join(args.rtl, name)) as handle:
            copies[name] = handle.read()

    for mutant in args.mutants:
        name, edits = MUTANTS[mutant]
        if name not in copies:
            with open(os.path.join(args.rtl, name)) as handle:
                copies[name] = handle.read()
        for old, new in edits:
            count = copies[name].count(old)
            if count != 1:
                sys.exit(f"mutant {mutant}: edit text found {count} times in {name}, exactly once needed")
            copies[name] = copies[name].replace(old, new)

    # Copies get new module names, so that both versions can be read into one design.
    modules = [re.search(r"^module\s+(\w+)", copy, re.MULTILINE).group(1) for copy in copies.values()]
    written = []
    for file_name, copy in copies.items():
        stem, extension = os.path.splitext(file_name)
        written.append(stem + args.suffix + extension)
        with open(os.path.join(args.out, written[-1]), "w") as handle:
            handle.write(rename(copy, modules, args.suffix))

    # A command file for the SystemVerilog reader lists the copies.
    with open(os.path.join(args.out, "mutant.f"), "w") as handle:
        handle.write("\n".join(written) + "\n")


if __name__ == "__main__":
    main()
