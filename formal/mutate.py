# ============================================================================
# mutate.py : run-time RTL copies with one changed line
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# Each change is (line as written, line after, module name of the copy). The
# line must occur exactly once, so that an edit of the RTL stops the run
# instead of leaving a copy that matches the original.

CHANGES = {
    # Mutants that the bench leaves alive
    "response_valid_reset": ("response_valid <= 1'b0;", "response_valid <= responding;", "lpm_table_port_mutated"),
    "command_valid_reset":  ("command_valid <= 1'b0;", "command_valid <= 1'b1;", "lpm_table_port_mutated"),

    # Controls that the ports must show
    "response_valid_never": ("response_valid <= responding;", "response_valid <= 1'b0;", "lpm_table_port_mutated"),
    "command_valid_never":  ("command_valid <= cfg_valid;", "command_valid <= 1'b0;", "lpm_table_port_mutated"),

    # Forwarding FIFO cut to six words
    "fifo_depth_6": ("localparam int FIFO_DEPTH = 8;", "localparam int FIFO_DEPTH = 6;", None),

    # Core crossing halves emptied from the hold request on
    "clear_from_hold": ("assign core_crossing_clear = crossing_hold && crossing_release;",
                        "assign core_crossing_clear = crossing_hold || crossing_release;", None),
}

parser = argparse.ArgumentParser(prog="mutate.py")
parser.add_argument("change", choices=sorted(CHANGES))
parser.add_argument("source")
parser.add_argument("copy")
options = parser.parse_args(sys.argv[1:])

before, after, module = CHANGES[options.change]
lines = open(options.source).read().split("\n")

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

found = [number for number, line in enumerate(lines) if line.strip() == before]
if len(found) != 1:
    raise SystemExit(f"mutate: FAIL '{before}' occurs {len(found)} times in {options.source}, not once")

line = lines[found[0]]
lines[found[0]] = line[:line.index(before)] + after

if module:
    text, renamed = re.subn(r"^module\s+\w+", f"module {module}", "\n".join(lines), count=1, flags=re.M)
    if not renamed:
        raise SystemExit(f"mutate: FAIL no module header in {options.source}")
else:
    text = "\n".join(lines)

with open(options.copy, "w") as stream:
    stream.write(text)

print(f"mutate: {options.change} {options.source}:{found[0] + 1}: '{before}' -> '{after}'")
