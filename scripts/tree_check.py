#!/usr/bin/env python3
"""Prove the side stage's four-way key pick equal to two levels of lower_of."""
import argparse
import pathlib
import re
import subprocess
import sys

WRAPPER = """module tree_check (
  input logic [33:0] a, b, c, d
);
{functions}

  // Every key within 2^30 of a's, so the heads lie within half the tag
  // range of each other
  logic [32:0] offset_b, offset_c, offset_d;
  logic        near;

  assign offset_b = b[32:0] - a[32:0];
  assign offset_c = c[32:0] - a[32:0];
  assign offset_d = d[32:0] - a[32:0];
  assign near = (offset_b[32:30] == 3'b000 || offset_b[32:30] == 3'b111) &&
                (offset_c[32:30] == 3'b000 || offset_c[32:30] == 3'b111) &&
                (offset_d[32:30] == 3'b000 || offset_d[32:30] == 3'b111);

  always_comb begin
    assume (near);
    assert (lowest_of_four(a, b, c, d) == lower_of(lower_of(a, b), lower_of(c, d)));
  end
endmodule
"""


def function(text, name):
    match = re.search(r"^  function automatic [^\n]*\b%s\(.*?^  endfunction" % name, text, re.S | re.M)
    if not match:
        sys.exit("tree_check: function %s not found" % name)
    return match.group(0)


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("folder")
args = parser.parse_args()

text = pathlib.Path(args.source).read_text()
folder = pathlib.Path(args.folder)
folder.mkdir(parents=True, exist_ok=True)
functions = "\n\n".join(function(text, name) for name in ("key_precedes", "lower_of", "lowest_of_four"))
(folder / "tree_check.sv").write_text(WRAPPER.format(functions=functions))

script = ("read_slang {0}/tree_check.sv --top tree_check; prep -top tree_check; chformal -lower; "
          "sat -prove-asserts -set-assumes -verify").format(folder)
result = subprocess.run(["yosys", "-q", "-l", str(folder / "tree_check.log"), "-p", script],
                        stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
log = (folder / "tree_check.log").read_text() if (folder / "tree_check.log").exists() else ""
if result.returncode == 0 and "SUCCESS" in log:
    print("tree_check: four-way pick proven equal to two levels of lower_of")
    sys.exit(0)
print("tree_check: proof failed (yosys exit %d)" % result.returncode)
sys.exit(1)
