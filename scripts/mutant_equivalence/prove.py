# Equivalence proofs for mutant survivors

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

COMMON = ["rtl/common/irc_config_pkg.sv", "rtl/common/irc_clock_gate.sv",
          "rtl/common/irc_reset_synchronizer.sv", "rtl/common/irc_synchronizer.sv"]
TILE = ["rtl/tile/irc_tile.sv", "rtl/tile/irc_tile_bank_port.sv", "rtl/tile/irc_tile_chain.sv",
        "rtl/tile/irc_tile_engine.sv", "rtl/tile/irc_tile_fifo.sv", "rtl/tile/irc_tile_gated_array.sv",
        "rtl/tile/irc_tile_mac_cell.sv", "rtl/tile/irc_tile_multiplier.sv", "rtl/tile/irc_tile_post_lane.sv",
        "rtl/tile/irc_tile_rsqrt.sv"]
TOP = ["rtl/macros/fakeram_256x64.sv", "rtl/macros/fakeram7_128x64.sv", "rtl/top/irc_bank.sv",
       "rtl/top/irc_channel_buffer.sv", "rtl/top/irc_channel_feeder.sv", "rtl/top/irc_feed_repeater.sv",
       "rtl/top/irc_group_sequencer.sv", "rtl/top/irc_pivot_register.sv", "rtl/top/irc_register_file.sv",
       "rtl/top/irc_register_port.sv", "rtl/top/irc_residual_feeder.sv", "rtl/top/irc_top.sv",
       "rtl/top/irc_weight_output.sv"]

# A proof whose "instances" names tile copies of irc_top reads a wrapper that prove.py writes from
# irc_top.sv. It places each named copy as the top does, with the same constants on its tied ports, and
# joins two named copies where the top joins them. Every other input of a copy is a free input of the
# wrapper, so the proof sees each copy's own RTL under every input that the rest of the top could give.
# With more than one copy, "probe" names the copy whose proof signal is the output.
# Each proof shows, in every reachable state of the enclosing module under any inputs from a start of zeros,
# either that a survivor's mutated signal equals the original one, or that the cycles in which it differs
# never reach what reads it. Added lines can model the mutant beside the original for that. The mutant then
# gives the same outputs as the original. The witness is a condition that holds in the first cycle, found
# only if the property's signal is wired into the proof. A survivor split into parts is equal only when every
# part is proved. Proofs that hold only in the functional mode carry scan_seen, which rises once scan_en has.
PROOFS = [
    {
        "survivor": 17,
        "mutant": "rtl/top/irc_channel_feeder.sv: send_active stuck at 1 in send_active & ~issue_finished (send_issue)",
        "top": "irc_top",
        "parameters": [],
        "sources": COMMON + TILE + TOP,
        "probed": "rtl/top/irc_channel_feeder.sv",
        "declarations": [],
        "bad": "~send_active & ~issue_finished & send_permit",
        "witness": "~send_active",
        "boxes": ["irc_tile", "fakeram_256x64", "fakeram7_128x64"],
        "holds": "send_permit never rises while send_active and issue_finished are both low",
    },
    {
        "survivor": "tile 8",
        "mutant": "rtl/tile/irc_tile_gated_array.sv:30: reset value 4, not 0, of entry 4 of slot 1's receive buffer",
        "top": "irc_tile",
        "parameters": [],
        "sources": COMMON + TILE,
        "probed": "rtl/tile/irc_tile_chain.sv",
        "declarations": [
            "logic [2:0] proof_write;",
            "logic [2:0] proof_read;",
            "logic [3:0] proof_count;",
            "logic       proof_written;",
            "always_ff @(posedge clk) begin",
            "  if (reset) begin",
            "    proof_write   <= '0;",
            "    proof_read    <= '0;",
            "    proof_count   <= '0;",
            "    proof_written <= 1'b0;",
            "  end else begin",
            "    if (buffer_push[1])",
            "      proof_write <= proof_write + 3'd1;",
            "    if (buffer_pop[1])",
            "      proof_read <= proof_read + 3'd1;",
            "    proof_count <= proof_count + {3'd0, buffer_push[1]} - {3'd0, buffer_pop[1]};",
            "    if (buffer_push[1] && (proof_write == 3'd4))",
            "      proof_written <= 1'b1;",
            "  end",
            "end",
        ],
        "bad": "(proof_count != 4'd0) & (proof_read == 3'd4) & ~proof_written",
        "witness": "~proof_written",
        "boxes": ["irc_tile_mac_cell", "irc_tile_post_lane", "irc_tile_rsqrt"],
        "holds": "entry 4 of slot 1's receive buffer heads a non-empty buffer only after its first write",
    },
    {
        "survivor": "tile 14",
        "mutant": "rtl/tile/irc_tile_engine.sv: scan_kind stuck at 0 in the result write of ctx_scan[6]",
        "top": "irc_tile_engine",
        "parameters": [],
        "sources": COMMON + TILE,
        "probed": "rtl/tile/irc_tile_engine.sv",
        "declarations": [
            "logic proof_stale;",
            "always_ff @(posedge clk) begin",
            "  if (reset)",
            "    proof_stale <= 1'b0;",
            "  else if (result_valid && result_pair && (result_context == 3'd6))",
            "    proof_stale <= scan_kind(result_chain ? result_chain_kind : ctx_kind[6]);",
            "  else if ((ctx_state[6] == CTX_GAIN) || (start_valid && !start_send && (start_context == 3'd6)))",
            "    proof_stale <= 1'b0;",
            "end",
        ],
        "bad": "proof_stale & (ctx_state[6] != CTX_IDLE)",
        "witness": "~proof_stale",
        "boxes": ["irc_tile_mac_cell", "irc_tile_post_lane", "irc_tile_rsqrt"],
        "holds": "the value that the mutant writes differently stays only while context 6 is idle, and its start overwrites it",
    },
    {
        "survivor": "tile 24",
        "mutant": "rtl/tile/irc_tile_engine.sv: reset value 4, not 0, of ctx_column[3]",
        "top": "irc_tile_engine",
        "parameters": [],
        "sources": COMMON + TILE,
        "probed": "rtl/tile/irc_tile_engine.sv",
        "declarations": [
            "logic proof_stale;",
            "always_ff @(posedge clk) begin",
            "  if (reset)",
            "    proof_stale <= 1'b1;",
            "  else if (start_valid && !start_send && (start_context == 3'd3))",
            "    proof_stale <= 1'b0;",
            "end",
        ],
        "bad": "proof_stale & ((ctx_state[3] != CTX_IDLE) | (result_valid & (result_context == 3'd3))"
               " | (held_valid & (held_context == 3'd3)))",
        "witness": "~proof_stale",
        "boxes": ["irc_tile_mac_cell", "irc_tile_post_lane", "irc_tile_rsqrt"],
        "holds": "context 3 is idle, and neither a result nor a held product names it, until its first start rewrites ctx_column[3]",
    },
    {
        "survivor": "tile 29",
        "mutant": "rtl/tile/irc_tile_engine.sv:1699: CTX_DRAIN case match stuck at 1 for ctx_fixup_shift[7]",
        "top": "irc_tile_engine",
        "parameters": [],
        "sources": COMMON + TILE,
        "probed": "rtl/tile/irc_tile_engine.sv",
        "declarations": [],
        "bad": "held_valid & held_last & (held_context == 3'd7) & (ctx_state[7] != CTX_DRAIN)",
        "witness": "ctx_state[7] != CTX_DRAIN",
        "boxes": ["irc_tile_mac_cell", "irc_tile_post_lane", "irc_tile_rsqrt"],
        "holds": "context 7's last product of a step is held only while the context is in CTX_DRAIN",
    },
    {
        "survivor": 8,
        "part": "buffer",
        "mutant": "rtl/top/irc_channel_buffer.sv: ce & ~we stuck at 1 (u_chbuf1.read_issued)",
        "top": "irc_channel_buffer",
        "parameters": [],
        "sources": COMMON + ["rtl/macros/fakeram7_128x64.sv", "rtl/top/irc_channel_buffer.sv"],
        "probed": "rtl/top/irc_channel_buffer.sv",
        "declarations": [
            "logic [63:0] mutant_rdata;",
            "logic read_loaded;",
            "always_ff @(posedge clk) begin",
            "  mutant_rdata <= reset ? 64'd0 : ram_rdata;",
            "  read_loaded  <= ~reset & read_issued;",
            "end",
        ],
        "bad": "read_loaded & (rdata != mutant_rdata)",
        "witness": "read_loaded",
        "boxes": ["fakeram7_128x64"],
        "holds": "the data register that reloads every cycle holds the original's word in each cycle after a read",
    },
    {
        "survivor": 8,
        "part": "feeder",
        "mutant": "rtl/top/irc_channel_buffer.sv: ce & ~we stuck at 1 (u_chbuf1.read_issued)",
        "top": "irc_top",
        "parameters": [],
        "sources": COMMON + TILE + TOP,
        "probed": "rtl/top/irc_channel_feeder.sv",
        "declarations": [
            "logic [1:0] read_one;",
            "logic [1:0] read_two;",
            "logic scan_seen;",
            "always_ff @(posedge clk) begin",
            "  read_one  <= reset ? 2'b00 : (buffer_ce & ~buffer_we);",
            "  read_two  <= reset ? 2'b00 : read_one;",
            "  scan_seen <= scan_seen | scan_en;",
            "end",
        ],
        "bad": "~scan_seen & word_valid & ~read_two[send_slot]",
        "witness": "~scan_seen & ~word_valid",
        "boxes": ["irc_tile", "fakeram_256x64", "fakeram7_128x64"],
        "holds": "the channel feeder takes a buffer's word only in a cycle after that buffer's data register loaded a read",
    },
    {
        "survivor": 28,
        "mutant": "rtl/tile/irc_tile_engine.sv: ctx_slot[7] read for context 6 in ticket_finish (u_tile4)",
        "top": "irc_tile_engine",
        "parameters": [],
        "sources": COMMON + TILE,
        "probed": "rtl/tile/irc_tile_engine.sv",
        "declarations": [
            "logic [1:0] mutant_ticket_finish;",
            "always_comb begin",
            "  mutant_ticket_finish = '0;",
            "  if (issue_valid && issue_pop_pair && (ctx_pairs[issue_context] == 3'd1))",
            "    mutant_ticket_finish[ctx_slot[issue_context]] = 1'b1;",
            "  for (int index = 2; index < 8; index++) begin",
            "    if ((ctx_state[index] == CTX_FETCH) && pair_valid && (serving_ticket == ctx_ticket[index]) && (ctx_pairs[index] == 3'd1))",
            "      mutant_ticket_finish[ctx_slot[(index == 6) ? 7 : index]] = 1'b1;",
            "  end",
            "  if (send_capture)",
            "    mutant_ticket_finish[send_capture_slot] = 1'b1;",
            "  if (offer_present)",
            "    mutant_ticket_finish[offer_hold_slot] = 1'b1;",
            "  if (output_present && (output_column[output_hold_slot][2:0] == 3'd7))",
            "    mutant_ticket_finish[output_hold_slot] = 1'b1;",
            "end",
        ],
        "bad": "(|ticket_finish) != (|mutant_ticket_finish)",
        "witness": "(|ticket_finish) == (|mutant_ticket_finish)",
        "boxes": ["irc_tile_mac_cell", "irc_tile_rsqrt", "irc_tile_post_lane"],
        "holds": "only the OR of ticket_finish is used, and it is the same whichever slot bit is set",
    },
    {
        "survivor": 92,
        "mutant": "rtl/tile/irc_tile_mac_cell.sv: valid && measure stuck at 1 in set 3's magnitude_enable (u_tile7)",
        "top": "irc_tile_engine",
        "parameters": [],
        "sources": COMMON + TILE,
        "probed": "rtl/tile/irc_tile_engine.sv",
        "declarations": [
            "logic [3:0] shadow_valid;",
            "logic [3:0] shadow_set;",
            "logic [3:0] shadow_measure;",
            "logic [3:0] shadow_restart;",
            "logic magnitude_stale;",
            "logic scan_seen;",
            "always_ff @(posedge clk) begin",
            "  if (reset) begin",
            "    shadow_valid    <= '0;",
            "    shadow_set      <= '0;",
            "    shadow_measure  <= '0;",
            "    shadow_restart  <= '0;",
            "    magnitude_stale <= 1'b0;",
            "  end else begin",
            "    shadow_valid   <= {shadow_valid[2:0], held_valid};",
            "    shadow_set     <= {shadow_set[2:0], mac_index[4:2] == 3'd3};",
            "    shadow_measure <= {shadow_measure[2:0], mac_measure};",
            "    shadow_restart <= {shadow_restart[2:0], mac_restart};",
            "    if (shadow_set[3] && shadow_valid[3] && shadow_measure[3] && shadow_restart[3])",
            "      magnitude_stale <= 1'b0;",
            "    else if (shadow_set[3] && !(shadow_valid[3] && shadow_measure[3]))",
            "      magnitude_stale <= 1'b1;",
            "  end",
            "  scan_seen <= scan_seen | test_enable;",
            "end",
        ],
        "bad": "~scan_seen & magnitude_stale & (ctx_state[3] == CTX_GAIN) & triangle_kind(ctx_kind[3])",
        "witness": "~scan_seen & ~magnitude_stale",
        "boxes": ["irc_tile_mac_cell", "irc_tile_rsqrt", "irc_tile_post_lane"],
        "holds": "a write of set 3's magnitude that the mutant adds is always followed by a step's first product before context 3 takes its gain",
    },
    {
        "survivor": 96,
        "mutant": "rtl/tile/irc_tile_engine.sv:1878: start_kind == OP_RUPD stuck at 0 in beat_pop (u_tile0)",
        "top": "irc_top.u_tile0",
        "instances": ["u_tile0"],
        "parameters": [],
        "sources": COMMON + TILE,
        "probed": "rtl/tile/irc_tile_engine.sv",
        "declarations": [],
        "bad": "start_valid & ~start_send & (start_kind == OP_RUPD)",
        "witness": "~start_valid",
        "boxes": ["irc_tile_mac_cell", "irc_tile_rsqrt", "irc_tile_post_lane"],
        "holds": "with its chain input tied off, tile 0 never starts a row update, the only start whose beat_pop the mutant drops",
    },
    {
        "survivor": 93,
        "mutant": "rtl/tile/irc_tile_engine.sv:2075: bit 2 of back_applied[1][4] stuck at 0 in its increment (u_tile4)",
        "top": "irc_top.u_tile4",
        "instances": ["u_tile4"],
        "parameters": [],
        "sources": COMMON + TILE,
        "probed": "rtl/tile/irc_tile_engine.sv",
        "declarations": [
            "logic scan_seen;",
            "always_ff @(posedge clk) scan_seen <= scan_seen | test_enable;",
        ],
        "bad": "~scan_seen & back_applied[1][4][2]",
        "witness": "~scan_seen & ~back_applied[1][4][2]",
        "boxes": ["irc_tile_mac_cell", "irc_tile_rsqrt", "irc_tile_post_lane"],
        "holds": "tile 4 takes WBLK words of blocks 5 to 7 only, so the back-update count of slot 1, column 4 never passes 3",
    },
    {
        "survivor": 25,
        "mutant": "rtl/tile/irc_tile_engine.sv:2091: ctx_column == tile_index - 1 stuck at 1 in the write of updated (u_tile1)",
        "top": "irc_top.u_tile0,u_tile1",
        "instances": ["u_tile0", "u_tile1"],
        "probe": "u_tile1.",
        "parameters": [],
        "sources": COMMON + TILE,
        "probed": "rtl/tile/irc_tile_engine.sv",
        "declarations": [],
        "bad": "result_valid & result_pair & (result_kind == OP_RUPD) & (ctx_column[result_context] != 3'd0)",
        "witness": "~result_valid",
        "boxes": ["irc_tile_mac_cell", "irc_tile_rsqrt", "irc_tile_post_lane"],
        "holds": "tile 1 takes chain beats from tile 0 alone, so each of its row updates is of block column 0",
    },
    {
        "survivor": 26,
        "mutant": "rtl/tile/irc_tile_engine.sv:2085: bit 0 of result_row stuck at 0 in the compare with row 26 (u_tile7)",
        "top": "irc_top.u_tile7",
        "instances": ["u_tile7"],
        "parameters": [],
        "sources": COMMON + TILE,
        "probed": "rtl/tile/irc_tile_engine.sv",
        "declarations": [
            "logic scan_seen;",
            "always_ff @(posedge clk) scan_seen <= scan_seen | test_enable;",
        ],
        "bad": "~scan_seen & result_valid & result_pair & ~column_kind(result_kind) & (result_row == 5'd27)",
        "witness": "~scan_seen & ~result_valid",
        "boxes": ["irc_tile_mac_cell", "irc_tile_rsqrt", "irc_tile_post_lane"],
        "holds": "tile 7 writes results of rows 28 to 31 only, so the compare with row 26 never sees row 27",
    },
    {
        "survivor": 103,
        "mutant": "rtl/tile/irc_tile_engine.sv: reset of ctx_entry[1] inverted (u_tile2)",
        "top": "irc_tile_engine",
        "parameters": [],
        "sources": COMMON + TILE,
        "probed": "rtl/tile/irc_tile_engine.sv",
        "declarations": [],
        "bad": "ctx_kind[1] == OP_ELIM",
        "witness": "ctx_kind[1] == OP_COV",
        "boxes": ["irc_tile_mac_cell", "irc_tile_rsqrt", "irc_tile_post_lane"],
        "holds": "context 1 never holds a row elimination, the only operation that reads ctx_entry",
    },
    {
        "survivor": 107,
        "mutant": "rtl/top/irc_residual_feeder.sv: reset value of power_valid inverted",
        "top": "irc_residual_feeder",
        "parameters": [],
        "sources": COMMON + ["rtl/top/irc_residual_feeder.sv"],
        "probed": "rtl/top/irc_residual_feeder.sv",
        "declarations": [
            "logic after_reset;",
            "always_ff @(posedge clk) after_reset <= reset;",
        ],
        "bad": "after_reset & ~reset & (power_first | power_last | (power != '0))",
        "witness": "after_reset & ~reset",
        "boxes": [],
        "holds": "in the cycle after reset the extra power step adds zero to bank 0's sum and touches neither the peak nor the finish",
    },
]


SIZED = re.compile(r"^\d+'[bdh][0-9a-fA-F_]+$")


def tile_ports():
    with open(os.path.join(ROOT, "rtl/tile/irc_tile.sv")) as handle:
        text = handle.read()
    header = text[text.index("module irc_tile"):text.index(");")]
    return re.findall(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header)


def instance_wrapper(instances, folder):
    with open(os.path.join(ROOT, "rtl/top/irc_top.sv")) as handle:
        text = handle.read()

    # Find the top's constant nets and the nets that one net drives
    constants = {}
    aliases = {}
    for name, value in re.findall(r"^\s*assign\s+(\w+(?:\[\d+\])?)\s*=\s*([^;]+?)\s*;", text, re.M):
        if SIZED.match(value):
            constants[name] = value
        elif re.match(r"^\w+(\[\d+\])?$", value):
            aliases[name] = value

    # Read each copy's connections, which must carry no parameters
    connected = {}
    for instance in instances:
        match = re.search(r"\birc_tile\s+%s\s*\((.*?)\n\s*\);" % instance, text, re.S)
        if not match:
            raise SystemExit("no irc_tile %s in irc_top.sv" % instance)
        connected[instance] = {port: net.strip() for port, net in re.findall(r"\.(\w+)\s*\(([^)]*)\)", match.group(1))}

    # Nets that a named copy drives stay joined, the rest of its inputs become free
    driven = {}
    for instance in instances:
        for direction, width, port in tile_ports():
            if direction == "output":
                driven[connected[instance][port]] = "%s_%s" % (instance, port)
    ports = []
    wires = []
    bodies = []
    for instance in instances:
        lines = []
        for direction, width, port in tile_ports():
            net = connected[instance][port]
            source = aliases.get(net, net)
            if direction == "input" and SIZED.match(net):
                value = net
            elif direction == "input" and net in constants:
                value = constants[net]
            elif direction == "input" and source in driven:
                value = driven[source]
            elif direction == "input":
                value = re.sub(r"\W+", "_", net).strip("_")
                declaration = "input  logic %s %s" % (width or "", value)
                if declaration not in ports:
                    ports.append(declaration)
            else:
                value = "%s_%s" % (instance, port)
                wires.append("logic %s %s;" % (width or "", value))
            lines.append("    .%s (%s)" % (port, value))
        bodies.append("  irc_tile %s (\n%s\n  );\n" % (instance, ",\n".join(lines)))

    name = "proof_" + "_".join(instances)
    source = "// Tile copies as placed in irc_top, written by prove.py\n\nmodule %s (\n" % name
    source += ",\n".join("  %s" % port for port in ports) + "\n);\n\n"
    source += "".join("  %s\n" % wire for wire in wires) + "\n" + "\n".join(bodies) + "\nendmodule\n"
    path = os.path.join(folder, name + ".sv")
    with open(path, "w") as handle:
        handle.write(source)
    return name, path


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def probe_source(proof, folder, expression):
    with open(os.path.join(ROOT, proof["probed"])) as handle:
        text = handle.read()
    added = ["", "  // Proof signal"] + ["  (* keep *) " + line if line.startswith("logic") else "  " + line
                                        for line in proof["declarations"]]
    added += ["  (* keep *) logic proof_bad;", "  assign proof_bad = %s;" % expression, "", ""]
    position = text.rfind("endmodule")
    text = text[:position] + "\n".join(added) + text[position:]
    path = os.path.join(folder, os.path.basename(proof["probed"]))
    with open(path, "w") as handle:
        handle.write(text)
    return path


def build_aiger(proof, folder, name, expression):
    source = probe_source(proof, folder, expression)
    files = [source if path == proof["probed"] else os.path.join(ROOT, path) for path in proof["sources"]]
    top = proof["top"]
    if "instances" in proof:
        top, wrapper = instance_wrapper(proof["instances"], folder)
        files.append(wrapper)
    options = " ".join("-G %s" % value for value in proof["parameters"])
    options += " ".join(" --blackboxed-module %s" % box for box in proof["boxes"])
    cut = " ".join("t:%s" % box for box in proof["boxes"])
    raw = os.path.join(folder, name + ".raw.il")
    ungated = os.path.join(folder, name + ".il")
    aiger = os.path.join(folder, name + ".aig")

    # Read the RTL, flatten it and cut out the black boxes, whose outputs become free inputs
    script = "read_verilog %s; read_slang --top %s %s --ignore-assertions %s; hierarchy -top %s; proc; flatten; " % (
        os.path.join(HERE, "clock_gate_box.v"), top, options, " ".join(files), top)
    if cut:
        script += "delete %s; " % cut
    script += "memory -nomap; memory_map; opt_clean; write_rtlil %s" % raw
    if run(["yosys", "-q", "-p", script], os.path.join(folder, name + ".read.log")) != 0:
        return None

    # Move gated flops onto enables
    if run([sys.executable, os.path.join(HERE, "ungate.py"), raw, ungated], os.path.join(folder, name + ".ungate.log")) != 0:
        return None

    # Keep the proof signal as the only output and write the AIGER file
    script = ("read_rtlil %s; delete ICGx1_ASAP7_75t_R; hierarchy -top %s; select -module %s; delete -output o:*; "
              "expose w:%s*proof_bad; select -clear; opt -fast; techmap; opt -fast; dffunmap; aigmap; "
              "setundef -undriven -expose; setundef -zero; setundef -init -zero; opt_clean; write_aiger -zinit %s"
              % (ungated, top, top, proof.get("probe", ""), aiger))
    if run(["yosys", "-q", "-p", script], os.path.join(folder, name + ".aiger.log")) != 0:
        return None
    return aiger


def check(aiger, log, timeout):
    status = run(["yosys-abc", "-c", "read_aiger %s; strash; print_stats; pdr" % aiger], log, timeout)
    if status is None:
        return "undecided (time limit)"
    with open(log) as handle:
        text = handle.read()
    if "Property proved" in text:
        return "proved"
    if re.search(r"was asserted in frame", text):
        return "reached"
    return "undecided"


def main():
    parser = argparse.ArgumentParser(description="Prove mutant survivors equal to the original RTL")
    parser.add_argument("--work", default="build/mutants/equivalence")
    parser.add_argument("--survivors", default="", help="comma-separated survivors (17, or 'tile 8' for the tile's draw), default all")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each proof")
    args = parser.parse_args()

    chosen = [value.strip() for value in args.survivors.split(",") if value.strip()]
    passed = 0
    failed = 0
    tried = set()
    unproved = set()
    for proof in PROOFS:
        if chosen and str(proof["survivor"]) not in chosen:
            continue
        label = "survivor_%s" % str(proof["survivor"]).replace(" ", "_")
        if "part" in proof:
            label += "_" + proof["part"]
        folder = os.path.join(ROOT, args.work, label)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        print("%s: %s" % (label, proof["mutant"]), flush=True)

        # Check that the proof signal is wired, then prove the property
        verdicts = {}
        for name, expression, expected in (("witness", proof["witness"], "reached"), ("proof", proof["bad"], "proved")):
            print("  %s in %s ..." % (name, proof["top"]), flush=True)
            aiger = build_aiger(proof, folder, name, expression)
            verdicts[name] = check(aiger, os.path.join(folder, name + ".abc.log"), args.timeout) if aiger else "not built"
            print("  %s: %s (expected %s)" % (name, verdicts[name], expected), flush=True)
        if verdicts["witness"] == "reached" and verdicts["proof"] == "proved":
            passed += 1
            print("%s: EQUIVALENT, %s" % (label, proof["holds"]), flush=True)
        else:
            failed += 1
            unproved.add(proof["survivor"])
            print("%s: NOT PROVED, see %s" % (label, folder), flush=True)
        tried.add(proof["survivor"])

    # A survivor split into parts is equal only when every part holds
    print("%d passed, %d failed" % (passed, failed))
    print("survivors proved: %s" % (", ".join(str(number) for number in sorted(tried - unproved, key=str)) or "none"))
    if unproved:
        print("survivors not proved: %s" % ", ".join(str(number) for number in sorted(unproved, key=str)))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
