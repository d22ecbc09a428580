#!/usr/bin/env python3
"""Scan shift simulation of one level's stitched netlist: bench, file list and verdict."""

# Chain file (build/LEVEL/scan_chains.json), written by the layout flow:
#   {"level": NAME,
#    "chains": [{"name": optional, "scan_in": PORT, "scan_out": PORT, "clock": PORT,
#                "length": flops from scan_in to scan_out,
#                "inversions": inverting stages on the way, one for each SDFH (QN) and
#                              one for each inverter, or a list of 0/1 by link,
#                "output_inverted": optional, must agree with the parity of inversions,
#                "flops": optional list of instance names in chain order}],
#    "blocks": optional, at a top only: [{"scan_in": PORT, "scan_out": PORT,
#               "instance": NAME, "chain": INDEX into that partition's own chain file}]}
# A chain through a partition takes its length and inversions from the partition's file.
# PORT is a scalar port or one bit of a bus ("scan_in[3]").

import argparse
import json
import re
import sys
from pathlib import Path

CHECKED_BITS = 128
SHIFT_PERIOD_NS = 10
KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
PORT_BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)(?:\[(\d+)\])?$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0",
            "supply1", "tri", "always", "initial", "logic"}


class ChainError(Exception):
    pass


def parity(inversions, where):
    if isinstance(inversions, bool):
        raise ChainError(f"{where}: inversions must be a count or a list of 0 and 1")
    if isinstance(inversions, int):
        return inversions % 2
    if isinstance(inversions, list) and all(item in (0, 1) for item in inversions):
        return sum(inversions) % 2
    raise ChainError(f"{where}: inversions must be a count or a list of 0 and 1")


def load_chains(path):
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ChainError(f"{path}: {error}")
    if not isinstance(data, dict) or not isinstance(data.get("chains"), list):
        raise ChainError(f"{path}: no list of chains")
    return data


def check_chain(entry, where):
    """Length and output polarity of one chain entry."""
    for key in ("scan_in", "scan_out", "length", "inversions"):
        if key not in entry:
            raise ChainError(f"{where}: no {key}")
    length = entry["length"]
    if not isinstance(length, int) or isinstance(length, bool) or length < 1:
        raise ChainError(f"{where}: length {length!r} is not a count of flops")
    inverted = parity(entry["inversions"], where)
    if "output_inverted" in entry and bool(entry["output_inverted"]) != bool(inverted):
        raise ChainError(f"{where}: output_inverted disagrees with {entry['inversions']} inversions")
    if "flops" in entry and len(entry["flops"]) != length:
        raise ChainError(f"{where}: {len(entry['flops'])} flops listed for a length of {length}")
    return length, inverted


def expected_chains(level, data, block_files, netlists):
    chains = []
    for index, entry in enumerate(data["chains"]):
        where = f"{level} chain {index}"
        if "clock" not in entry:
            raise ChainError(f"{where}: no clock")
        length, inverted = check_chain(entry, where)
        chains.append({"name": entry.get("name", f"{entry['scan_in']} to {entry['scan_out']}"),
                       "scan_in": entry["scan_in"], "scan_out": entry["scan_out"],
                       "clock": entry["clock"], "length": length, "inverted": inverted,
                       "through": ""})
    for index, entry in enumerate(data.get("blocks", [])):
        where = f"{level} block pass {index}"
        for key in ("scan_in", "scan_out", "instance", "chain"):
            if key not in entry:
                raise ChainError(f"{where}: no {key}")
        module = instance_module(netlists, entry["instance"])
        if module not in block_files:
            raise ChainError(f"{where}: no chain file given for {module} ({entry['instance']})")
        inner = block_files[module]["chains"]
        if not 0 <= entry["chain"] < len(inner):
            raise ChainError(f"{where}: {module} has no chain {entry['chain']}")
        length, inverted = check_chain(inner[entry["chain"]], f"{module} chain {entry['chain']}")
        chains.append({"name": f"{entry['scan_in']} to {entry['scan_out']} through {entry['instance']}",
                       "scan_in": entry["scan_in"], "scan_out": entry["scan_out"],
                       "clock": inner[entry["chain"]].get("clock", ""), "length": length,
                       "inverted": inverted, "through": entry["instance"]})
    if not chains:
        raise ChainError(f"{level}: the chain file lists no chain")
    return chains


def module_text(text, name):
    match = re.search(rf"^\s*module\s+{re.escape(name)}\b.*?^\s*endmodule\b", text, re.M | re.S)
    return match.group(0) if match else None


def instance_module(netlists, instance):
    pattern = re.compile(rf"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\\?{re.escape(instance)}\s*\(", re.M)
    for text in netlists.values():
        match = pattern.search(text)
        if match:
            return match.group(1)
    raise ChainError(f"no instance {instance} in the netlists")


def ports_of(text, top):
    body = module_text(text, top)
    if body is None:
        raise ChainError(f"no module {top} in the netlists")
    ports = {}
    for line in body.splitlines():
        match = DECLARATION.match(line)
        if not match:
            continue
        direction, bus, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if name:
                ports[name] = (direction, (int(msb), int(lsb)) if bus else None)
    if not ports:
        raise ChainError(f"module {top} declares no ports")
    return ports


def port_bit(name, ports, direction):
    match = PORT_BIT.match(name)
    if not match:
        raise ChainError(f"{name} is not a port or a port bit")
    base, bit = match.group(1), match.group(2)
    if base not in ports or ports[base][0] != direction:
        raise ChainError(f"{name}: the netlist has no {direction} {base}")
    bus = ports[base][1]
    if (bit is None) != (bus is None):
        raise ChainError(f"{name}: does not match the declaration of {base}")
    if bus is not None and not min(bus) <= int(bit) <= max(bus):
        raise ChainError(f"{name}: bit outside {base}[{bus[0]}:{bus[1]}]")
    return base, (None if bit is None else int(bit))


def write_bench(path, top, ports, chains):
    count = len(chains)
    clocks = set()
    for chain in chains:
        clock = chain["clock"]
        if clock in ports and ports[clock][0] == "input":
            clocks.add(clock)
        elif not chain["through"]:
            raise ChainError(f"clock {clock} of {chain['name']} is no input of {top}")
    if "scan_en" not in ports:
        raise ChainError(f"{top} has no scan_en")

    driven = {}
    observed = []
    for index, chain in enumerate(chains):
        base, bit = port_bit(chain["scan_in"], ports, "input")
        driven[(base, bit)] = f"chain_in[{index}]"
        observed.append(port_bit(chain["scan_out"], ports, "output"))

    lines = ["// Generated scan shift bench", "`timescale 1ns / 1ps", "", "module scan_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CHECKED_BITS = {CHECKED_BITS};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};")
    lines.append("  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(c["inverted"]) for c in chains) + "};")
    lines.append("  localparam string NAME [CHAINS] = '{" + ", ".join(json.dumps(c["name"]) for c in chains) + "};")
    lines += ["", "  logic shift_clk = 1'b0;", "  logic [CHAINS-1:0] chain_in = '0;",
              "  logic [CHAINS-1:0] chain_out;", ""]
    lines.append(f"  always #{SHIFT_PERIOD_NS / 2} shift_clk = ~shift_clk;")
    lines.append("")

    # ports: clocks from the shift clock, scan inputs from the chains, the rest held
    connections = []
    for name, (direction, bus) in ports.items():
        width = "" if bus is None else f"[{bus[0]}:{bus[1]}] "
        lines.append(f"  wire {width}{name};")
        connections.append(f"    .{name}({name})")
        if direction != "input":
            continue
        if name in clocks:
            lines.append(f"  assign {name} = shift_clk;")
        elif name == "scan_en":
            lines.append(f"  assign {name} = 1'b1;")
        elif bus is None:
            value = driven.get((name, None), "1'b1" if name.endswith("rst_n") else "1'b0")
            lines.append(f"  assign {name} = {value};")
        else:
            for bit in range(min(bus), max(bus) + 1):
                value = driven.get((name, bit), "1'b0")
                lines.append(f"  assign {name}[{bit}] = {value};")
    for index, (base, bit) in enumerate(observed):
        lines.append(f"  assign chain_out[{index}] = {base if bit is None else f'{base}[{bit}]'};")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", ""]

    lines += """  // Each chain gets its own pseudo-random bits, and scan_out must give them back
  // LENGTH rising edges later, complemented where the chain inverts.
  int unsigned state [CHAINS];
  bit sent [CHAINS][$];
  int matched [CHAINS];
  int errors = 0;

  function automatic bit next_bit(input int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  initial begin
    int longest;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9E37_79B9 + 32'(c * 7919);
      matched[c] = 0;
      longest = (LENGTH[c] > longest) ? LENGTH[c] : longest;
      chain_in[c] = next_bit(c);
      sent[c].push_back(chain_in[c]);
    end
    for (int edge_count = 1; edge_count < longest + CHECKED_BITS; edge_count++) begin
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (edge_count >= LENGTH[c] && matched[c] < CHECKED_BITS) begin
          logic expected;
          expected = sent[c][edge_count - LENGTH[c]] ^ INVERTED[c];
          if (chain_out[c] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("SCAN MISMATCH %s: after %0d edges scan_out is %b, expected %b",
                       NAME[c], edge_count, chain_out[c], expected);
            end
          end
          matched[c]++;
        end
        chain_in[c] = next_bit(c);
        sent[c].push_back(chain_in[c]);
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN CHAIN %0d %s: length %0d, %0d bits compared", c, NAME[c], LENGTH[c], matched[c]);
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d mismatches", errors);
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
""".splitlines()
    path.write_text("\n".join(lines) + "\n")


def prepare(args):
    out = Path(args.out)
    (out / "netlist").mkdir(parents=True, exist_ok=True)
    for stale in ("run.log", "status"):
        (out / stale).unlink(missing_ok=True)

    # The kit's models come in RVT only, so every threshold is simulated as RVT.
    netlists = {}
    copies = []
    for index, netlist in enumerate(args.netlist):
        text = Path(netlist).read_text()
        text = re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)
        netlists[netlist] = text
        copy = out / "netlist" / f"{index}_{Path(netlist).name}"
        copy.write_text(text)
        copies.append(copy)

    block_files = {}
    for item in args.block_chains:
        module, _, path = item.partition("=")
        block_files[module] = load_chains(path)
    chains = expected_chains(args.level, load_chains(args.chains), block_files, netlists)

    # every cell of the netlists needs a model
    cells = Path(args.cells)
    models = [cells / name for name in KIT_MODEL_FILES] + [Path(model) for model in args.models]
    defined = set()
    for model in models:
        defined.update(MODULE.findall(model.read_text(errors="replace")))
    for text in netlists.values():
        defined.update(MODULE.findall(text))
    used = set()
    for text in netlists.values():
        used.update(cell for cell, _ in INSTANCE.findall(text) if cell not in KEYWORDS)
    missing = sorted(used - defined)
    if missing:
        raise ChainError(f"no model for {len(missing)} cells: {', '.join(missing[:10])}")

    top_text = "\n".join(netlists.values())
    write_bench(out / "scan_tb.sv", args.top, ports_of(top_text, args.top), chains)
    files = [str(model.resolve()) for model in models] + [str(copy.resolve()) for copy in copies]
    files.append(str((out / "scan_tb.sv").resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "chains.json").write_text(json.dumps(chains, indent=1) + "\n")
    longest = max(chain["length"] for chain in chains)
    print(f"scan shift {args.level}: {len(chains)} chains, longest {longest} flops, "
          f"{len(used)} cell types, bench in {out}")
    return 0


def verdict(args):
    out = Path(args.out)
    chains = json.loads((out / "chains.json").read_text())
    log = (out / "run.log").read_text(errors="replace") if (out / "run.log").exists() else ""
    status = (out / "status").read_text().strip() if (out / "status").exists() else "none"
    problems = []
    if status != "0":
        problems.append(f"the simulation ended with status {status}")
    if not re.search(rf"^SCAN PASS {len(chains)} chains$", log, re.M):
        problems.append("the bench did not pass")
    for index, chain in enumerate(chains):
        pattern = rf"^SCAN CHAIN {index} .*: length {chain['length']}, {CHECKED_BITS} bits compared$"
        if not re.search(pattern, log, re.M):
            problems.append(f"chain {index} ({chain['name']}) was not compared in full")
    for line in re.findall(r"^SCAN MISMATCH .*$", log, re.M)[:10]:
        problems.append(line)
    total = sum(chain["length"] for chain in chains)
    if problems:
        print(f"scan shift {args.level}: FAIL")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"scan shift {args.level}: PASS, {len(chains)} chains, {total} flops, "
          f"{CHECKED_BITS} bits through each")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--level", required=True)
    prepare_parser.add_argument("--top", required=True)
    prepare_parser.add_argument("--chains", required=True)
    prepare_parser.add_argument("--netlist", required=True, action="append")
    prepare_parser.add_argument("--block-chains", action="append", default=[],
                                help="MODULE=FILE, the chain file of a partition")
    prepare_parser.add_argument("--cells", required=True, help="the kit's cell model folder")
    prepare_parser.add_argument("--models", nargs="*", default=[], help="macro models")
    prepare_parser.add_argument("--out", required=True)
    verdict_parser = commands.add_parser("verdict")
    verdict_parser.add_argument("--level", required=True)
    verdict_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else verdict(args)
    except (ChainError, OSError) as error:
        print(f"scan shift {args.level}: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
