#!/usr/bin/env python3
"""Write one mutant as renamed copies of the modules from the proof unit down to the change.

Usage: mutate.py NAME OUTPUT.sv. Each edit must match its text exactly once.
"""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

FLIGHT_BLOCK_END = """      flight_count <= kept + {2'd0, branch_taken && !own_switch};
    end
  end
"""

FLIGHT_UNRESET = FLIGHT_BLOCK_END + """
  always_ff @(posedge clk) begin
    if (stop_all || redirect_valid || go_replace || loc_switch) begin
    end else if (go_packet) begin
      logic [2:0] kept;
      kept = flight_count - {2'd0, flight_switch};
      for (int i = 0; i < FLIGHT; i++) begin
        int source;
        source = flight_switch ? i + 1 : i;
        if (source < FLIGHT) begin
          flight_remaining[i] <= flight_remaining[source] - elapsed;
        end
        if (branch_taken && !own_switch && (3'(i) == kept)) begin
          flight_remaining[i] <= 3'd6 - elapsed;
        end
      end
    end
  end
"""

# name: list of (source file, module, edits); edits are (old text, new text)
MUTANTS = {
    # survivor 0
    "flight_remaining_unreset": [
        ("rtl/trd_decoder.sv", "trd_decoder", [
            ("      flight_remaining <= '0;\n", ""),
            ("          flight_remaining[i] <= flight_remaining[source] - elapsed;\n", ""),
            ("          flight_remaining[i] <= 3'd6 - elapsed;\n", ""),
            (FLIGHT_BLOCK_END, FLIGHT_UNRESET),
        ]),
    ],
    # caught by the testbench (control draw 95)
    "flight_clear_stuck": [
        ("rtl/trd_decoder.sv", "trd_decoder", [
            ("    end else if (stop_all || redirect_valid || go_replace || loc_switch) begin\n"
             "      flight_count <= '0;\n",
             "    end else if (1'b1) begin\n"
             "      flight_count <= '0;\n"),
        ]),
    ],
    # survivor 6
    "read_inflight_unreset": [
        ("tests/formal/formatter_region.sv", "formatter_region", [
            ("  trd_formatter u_formatter (", "  trd_formatter_mutant u_formatter ("),
        ]),
        ("rtl/trd_formatter.sv", "trd_formatter", [
            ("      read_inflight_q <= 1'b0;\n", ""),
            ("      read_inflight_q <= read_issue;\n", ""),
            ("  logic issued_tracked_q;\n",
             "  always_ff @(posedge clk) begin\n"
             "    read_inflight_q <= read_issue;\n"
             "  end\n\n"
             "  logic issued_tracked_q;\n"),
        ]),
    ],
    # caught by the testbench (default draw 9)
    "read_enable_stuck": [
        ("tests/formal/formatter_region.sv", "formatter_region", [
            ("  trd_formatter u_formatter (", "  trd_formatter_mutant u_formatter ("),
        ]),
        ("rtl/trd_formatter.sv", "trd_formatter", [
            ("  record_ram u_record_ram (", "  record_ram_mutant u_record_ram ("),
        ]),
        ("rtl/record_ram.sv", "record_ram", [
            ("    .csb1   (~read_enable),", "    .csb1   (~1'b0),"),
        ]),
    ],
    # survivor 11
    "write_reset_stage1_unreset": [
        ("tests/formal/ingest_region.sv", "ingest_region", [
            ("  trd_ingest #(", "  trd_ingest_mutant #("),
        ]),
        ("rtl/trd_ingest.sv", "trd_ingest", [
            ("  reset_sync u_write_reset (", "  reset_sync_mutant u_write_reset ("),
        ]),
        ("rtl/reset_sync.sv", "reset_sync", [
            ("      stage1_q <= 1'b0;\n", ""),
            ("      stage1_q <= 1'b1;\n", ""),
            ("  // shift must never reset a flop\n",
             "  always_ff @(posedge clk) begin\n"
             "    stage1_q <= 1'b1;\n"
             "  end\n\n"
             "  // shift must never reset a flop\n"),
        ]),
    ],
    # survivor 14
    "ingest_gate_test_inverted": [
        ("tests/formal/ingest_region.sv", "ingest_region", [
            ("  clock_gate u_gate_ingest (", "  clock_gate_mutant u_gate_ingest ("),
        ]),
        ("rtl/clock_gate.sv", "clock_gate", [
            ("    .SCE  (test_enable),", "    .SCE  (~test_enable),"),
        ]),
    ],
    # caught by the testbench (default draw 1)
    "load_available_inverted": [
        ("tests/formal/ingest_region.sv", "ingest_region", [
            ("  trd_ingest #(", "  trd_ingest_mutant #("),
        ]),
        ("rtl/trd_ingest.sv", "trd_ingest", [
            ("(first_two_words ? available >= 2 : available != '0)",
             "(first_two_words ? !(available >= 2) : available != '0)"),
        ]),
    ],
}


def copy_module(path, module, edits):
    text = (ROOT / path).read_text()
    header = re.compile(r"^module\s+" + module + r"\b", re.MULTILINE)
    if len(header.findall(text)) != 1:
        sys.exit(f"mutate: module {module} not found once in {path}")
    text = header.sub(f"module {module}_mutant", text)
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: {path}: expected one match, found {count}: {old.strip()[:70]!r}")
        text = text.replace(old, new)
    return f"// {module} from {path}, mutated\n{text}"


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: mutate.py {{{','.join(MUTANTS)}}} OUTPUT.sv")
    copies = [copy_module(*entry) for entry in MUTANTS[sys.argv[1]]]
    Path(sys.argv[2]).write_text("\n".join(copies))


if __name__ == "__main__":
    main()
