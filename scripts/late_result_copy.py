#!/usr/bin/env python3
"""Prints a copy of the error path whose result outputs are registered again N times."""
import re
import sys

source, stages = sys.argv[1], int(sys.argv[2])
text = open(source).read()
outputs = ["result_valid", "result_part", "result_err", "result_cand_valid", "result_mode",
           "result_endpoint", "result_index"]
drivers = []
for name in outputs:
    match = re.search(r"^  assign " + name + r" = (\w+);\n", text, re.M)
    if not match:
        sys.exit(f"late_result_copy: no 'assign {name} = ...;' in {source}")
    drivers.append(match.group(1))
    text = text.replace(match.group(0), "", 1)

width = "1 + 2 + ERR_W + 1 + MODE_W + 144 + 48"
delay = f"""  logic [{width}-1:0] late [{stages + 1}];

  assign late[0] = {{{", ".join(drivers)}}};

  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= {stages}; stage++) begin
      late[stage] <= late[stage-1];
    end
  end

  assign {{{", ".join(outputs)}}} = late[{stages}];

endmodule"""
if text.count("\nendmodule") != 1:
    sys.exit(f"late_result_copy: expected one endmodule in {source}")
print(text.replace("\nendmodule", "\n" + delay, 1).rstrip("\n"))
