#!/usr/bin/env python3
"""Hypothesis pipeline probe for the latency check"""

import argparse
import re
import sys

from scan_chains import INSTANCE, PIN

MACRO = "fakeregfile_128x64"
LANE = re.compile(r"^\\g_lane\[(\d+)\]\.u_lane\.g_acc\[(\d+)\]\.")
BROADCAST = re.compile(r"^\\u_search\.u_pbuf\.bc_valid\$")

PROBE = """\
// Hypothesis pipeline probe
module pipeline_probe #(
  parameter int LANES = 2,
  parameter int MACROS = 2
) (
  input logic                              clk,
  input logic                              rst_n,
  input logic                              broadcast,
  input logic [LANES-1:0][MACROS-1:0]      write_enable,
  input logic [LANES-1:0][MACROS-1:0][6:0] write_address
);

  int cycle = 0;
  logic broadcast_q = 1'b0;
  logic [LANES-1:0] writing_q = '0;
  int last_word [LANES];
  int broadcast_rises [$];
  int broadcast_falls [$];
  int write_rises [LANES][$];
  int write_falls [LANES][$];
  int first_words [LANES][$];
  int last_words [LANES][$];

  function automatic int enabled_word(int lane);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (write_enable[lane][macro]) return int'(write_address[lane][macro]);
    end
    return -1;
  endfunction

  function automatic logic [LANES-1:0] write_enable_lanes();
    logic [LANES-1:0] lanes;
    for (int lane = 0; lane < LANES; lane++) lanes[lane] = |write_enable[lane];
    return lanes;
  endfunction

  // edges of the broadcast valid and of each lane's writes, counted from the last reset
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      broadcast_rises.delete();
      broadcast_falls.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        write_rises[lane].delete();
        write_falls[lane].delete();
        first_words[lane].delete();
        last_words[lane].delete();
      end
      broadcast_q <= 1'b0;
      writing_q <= '0;
    end else begin
      if (broadcast && !broadcast_q) broadcast_rises.push_back(cycle);
      if (!broadcast && broadcast_q) broadcast_falls.push_back(cycle);
      for (int lane = 0; lane < LANES; lane++) begin
        if (|write_enable[lane] && !writing_q[lane]) begin
          write_rises[lane].push_back(cycle);
          first_words[lane].push_back(enabled_word(lane));
        end
        if (!(|write_enable[lane]) && writing_q[lane]) begin
          write_falls[lane].push_back(cycle);
          last_words[lane].push_back(last_word[lane]);
          report(lane, write_falls[lane].size() - 1);
        end
        if (|write_enable[lane]) last_word[lane] = enabled_word(lane);
      end
      broadcast_q <= broadcast;
      writing_q <= write_enable_lanes();
    end
  end

  // The register loads a pair one edge before it is first seen high, and the macro writes on the
  // edge that sees its enable high, so the pipeline is the difference plus one.
  function automatic void report(int lane, int burst);
    if (burst >= broadcast_falls.size() || burst >= write_rises[lane].size()) begin
      $display("PIPELINE lane %0d unmeasured, write burst %0d has no broadcast", lane, burst + 1);
    end else begin
      $display("PIPELINE lane %0d burst %0d first pair %0d cycles at word %0d, last pair %0d cycles at word %0d",
               lane, burst + 1, write_rises[lane][burst] - broadcast_rises[burst] + 1, first_words[lane][burst],
               write_falls[lane][burst] - broadcast_falls[burst] + 1, last_words[lane][burst]);
    end
  endfunction

  // Lines go out as each burst of writes ends, since a failing bench stops before its final blocks.
  final begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (broadcast_rises.size() == 0) begin
        $display("PIPELINE lane %0d unmeasured, no broadcast seen", lane);
      end else if (write_falls[lane].size() != broadcast_falls.size()) begin
        $display("PIPELINE lane %0d unmeasured, %0d bursts broadcast and %0d written", lane,
                 broadcast_falls.size(), write_falls[lane].size());
      end
    end
  end

endmodule
"""


def rtl_connections(lanes):
    """Broadcast valid and macro pins by hierarchy."""
    macros = 2 if lanes == 2 else 1
    ports = [(lane, macro) for lane in range(lanes) for macro in range(macros)]
    path = "g_lane[{}].u_lane.g_acc[{}].u_ram.u_macro"
    enables = [f"{path.format(*port)}.wen_in" for port in reversed(ports)]
    addresses = [f"{path.format(*port)}.waddr_in" for port in reversed(ports)]
    return macros, "u_search.u_pbuf.bc_valid", enables, addresses


def netlist_connections(netlist):
    """Broadcast valid and macro pins as the netlist connects them."""
    broadcast = []
    macros = {}
    for master, name, body in INSTANCE.findall(open(netlist).read()):
        if BROADCAST.match(name):
            pins = dict(PIN.findall(body))
            if "QN" in pins:
                broadcast.append(f"!{pins['QN']} ")
            elif "Q" in pins:
                broadcast.append(f"{pins['Q']} ")
        elif master == MACRO and LANE.match(name):
            lane, macro = map(int, LANE.match(name).groups())
            pins = {pin: value for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body)}
            if "wen_in" not in pins or "waddr_in" not in pins:
                sys.exit(f"pipeline probes: FAIL, {name} has no write enable or address")
            macros[(lane, macro)] = (" ".join(pins["wen_in"].split()) + " ", " ".join(pins["waddr_in"].split()) + " ")
    if len(broadcast) != 1:
        sys.exit(f"pipeline probes: FAIL, {len(broadcast)} broadcast valid registers in {netlist}, expected one")
    lanes = len({lane for lane, _ in macros})
    count = len({macro for _, macro in macros})
    ports = [(lane, macro) for lane in range(lanes) for macro in range(count)]
    if lanes == 0 or any(port not in macros for port in ports):
        sys.exit(f"pipeline probes: FAIL, score macros in {netlist} are not one set a lane: {sorted(macros)}")
    enables = [macros[port][0] for port in reversed(ports)]
    addresses = [macros[port][1] for port in reversed(ports)]
    return lanes, count, broadcast[0], enables, addresses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="routed netlist, else the RTL's hierarchy")
    parser.add_argument("--lanes", type=int, default=2, help="lane count of the RTL")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    if args.netlist:
        lanes, macros, broadcast, enables, addresses = netlist_connections(args.netlist)
    else:
        lanes = args.lanes
        macros, broadcast, enables, addresses = rtl_connections(lanes)
    bind = (f"bind tpmi_sel pipeline_probe #(.LANES({lanes}), .MACROS({macros})) u_pipeline_probe (\n"
            f"  .clk          (clk),\n"
            f"  .rst_n        (rst_n),\n"
            f"  .broadcast    ({broadcast}),\n"
            f"  .write_enable ({{{', '.join(enables)}}}),\n"
            f"  .write_address({{{', '.join(addresses)}}})\n"
            f");\n")
    open(args.output, "w").write(PROBE + "\n" + bind)
    print(f"pipeline probes: {lanes} lanes, {lanes * macros} score macros, wrote {args.output}")


if __name__ == "__main__":
    main()
