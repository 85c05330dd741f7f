"""Simulation models that the checks generate into the build tree at run time."""

import os
import re
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

# Cells with no signal pins, which the kit's models leave out
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

CLOCK_GATE = """\
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

# Like the kit's model, a read while not enabled returns X, and an unknown write enable or
# address corrupts the whole array. Writes replace the row instead of ORing into it.
SRAM = """\
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
  reg [127:0] mem [0:255];
  integer row;
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < 256; row = row + 1) mem[row] <= 128'bx;
        rd_out <= 128'bx;
      end else begin
        if (we_in) mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 128'bx;
    end
  end
endmodule
"""


def write_rtl_models(path):
    Path(path).write_text("// Generated at run time\n" + CLOCK_GATE + SRAM)


def write_sram_model(path):
    Path(path).write_text("// Generated at run time\n" + SRAM)


def kit_cells(names, qn_delay_ps):
    """Verilog of the named kit cells, taken from the RVT models and renamed to each cell's Vt.

    A flop output gets a delay because the netlist's clock gates and buffers have none, and a
    flop behind a gate could otherwise race the ungated flop that feeds its scan input.
    """
    sources = {}
    primitives = {}
    for model in sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v")):
        text = model.read_text()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive\n", text, re.S | re.M):
            primitives[match.group(1)] = match.group(0)
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\n", text, re.S | re.M):
            sources[match.group(1)] = match.group(0)

    out = ["`timescale 1ps/1ps", "// Generated at run time from the kit's RVT models"]
    out += primitives.values()
    missing = []
    for name in sorted(names):
        base, vt = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", name).groups()
        if PHYSICAL_CELLS.match(base):
            out.append(f"module {name};\nendmodule\n")
            continue
        if base not in sources:
            missing.append(name)
            continue
        body = sources[base].replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}", 1)
        if base.startswith(("SDF", "DFF")):
            body = re.sub(r"\bbuf \((QN?), ", rf"buf #{qn_delay_ps} (\1, ", body)
        out.append(body)
    if missing:
        raise SystemExit(f"no kit model for {', '.join(missing)}")
    return "\n".join(out)
