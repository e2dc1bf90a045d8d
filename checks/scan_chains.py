#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chain trace and shift simulation testbench
# ==============================================================================

import argparse
import json
import pathlib
import re
import sys

sys.setrecursionlimit(100000)

from design_reader import InputError, read_netlist, read_pin_directions

PHASE_OFFSETS   = {"a": 0.0, "b": 1.667, "c": 3.333}
SHIFT_PERIOD    = 5.0
SAMPLE_MARGIN   = 0.5
CHECKED_BITS    = 300
BALANCE_LIMIT   = 5.0
PHASE_LIMIT     = 36.0

TRANSPARENT     = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING       = re.compile(r"^(INV|CKINV)")
SCAN_FLOP       = re.compile(r"^SDF[HL]")
PLAIN_FLOP      = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH           = re.compile(r"^D[HL]Lx")

# ------------------------------------------------------------------------------
# Flat design
# ------------------------------------------------------------------------------

class FlatDesign:
    def __init__(self, modules, top, directions):
        if top not in modules:
            raise InputError(f"module {top} is not in the netlists")
        self.parent = {}
        self.cells = []
        self.directions = directions
        self.top = modules[top]
        self.expand(modules, self.top, "")
        self.finish()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def expand(self, modules, module, prefix):
        def local(bit):
            return bit if bit.startswith("1'b") else prefix + bit
        for left, right in module.assigns:
            self.join(local(left), local(right))
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                for pin, bits in pins.items():
                    child_bits = child.bits(pin)
                    if len(child_bits) != len(bits):
                        raise InputError(f"{prefix}{name}.{pin}: {len(bits)} bits for a {len(child_bits)}-bit port")
                    for child_bit, bit in zip(child_bits, bits):
                        self.join(f"{prefix}{name}/{child_bit}", local(bit))
                self.expand(modules, child, f"{prefix}{name}/")
                continue
            if cell not in self.directions:
                raise InputError(f"cell {cell} of {prefix}{name} has no model")
            flat_pins = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    flat_pins[pin] = local(bits[0])
                else:
                    for offset, bit in enumerate(bits):
                        flat_pins[f"{pin}[{len(bits) - 1 - offset}]"] = local(bit)
            self.cells.append((cell, prefix + name, flat_pins))

    def finish(self):
        """Replaces every net name by its root once all aliases are known."""
        self.cells = [(cell, name, {pin: self.find(net) for pin, net in pins.items()})
                      for cell, name, pins in self.cells]
        self.drivers = {}
        self.loads = {}
        for index, (cell, name, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                kind = self.directions[cell].get(pin)
                if kind == "output":
                    self.drivers[net] = (index, pin)
                elif kind == "input":
                    self.loads.setdefault(net, []).append((index, pin))

# ------------------------------------------------------------------------------
# Clock phases
# ------------------------------------------------------------------------------

def clock_sources(design, net, ports, memo):
    """Shift clock ports in the backward cone of a clock net, stopping at registers."""
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    found = set()
    if net in ports:
        found.add(ports[net])
    driver = design.drivers.get(net)
    if driver:
        cell, name, pins = design.cells[driver[0]]
        if cell.startswith("ICG"):
            found |= clock_sources(design, pins["CLK"], ports, memo)
        elif not (SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell) or LATCH.match(cell) or cell.startswith("fakeram")):
            for pin, source in pins.items():
                if design.directions[cell].get(pin) == "input":
                    found |= clock_sources(design, source, ports, memo)
    memo[net] = frozenset(found)
    return memo[net]

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

def next_stop(design, net, output_ports):
    """Scan inputs and scan outputs reached from a net through buffers, inverters and latches."""
    stops = []
    seen = {net: (0, ())}
    queue = [net]
    while queue:
        current = queue.pop(0)
        parity, latches = seen[current]
        if current in output_ports:
            stops.append(("port", output_ports[current], parity, latches))
        for index, pin in design.loads.get(current, []):
            cell, name, pins = design.cells[index]
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", index, parity, latches))
            elif TRANSPARENT.match(cell) and pin == "A":
                following = pins.get("Y")
                step = parity ^ (1 if INVERTING.match(cell) else 0)
                if following and following not in seen:
                    seen[following] = (step, latches)
                    queue.append(following)
            elif LATCH.match(cell) and pin == "D":
                following = pins.get("Q")
                if following and following not in seen:
                    seen[following] = (parity, latches + (index,))
                    queue.append(following)
    return stops


def trace_chains(design, phase_of_port):
    top = design.top
    scan_in = [design.find(bit) for bit in top.bits("scan_in")]
    output_ports = {}
    for position, bit in enumerate(reversed(top.bits("scan_out"))):
        output_ports.setdefault(design.find(bit), position)
    ports = {}
    for port, phase in phase_of_port.items():
        ports[design.find(port)] = phase
    memo = {}

    def phase_of(index):
        cell, name, pins = design.cells[index]
        found = clock_sources(design, pins["CLK"], ports, memo)
        return sorted(found)

    problems = []
    chains = []
    on_chain = set()
    for chain, net in enumerate(reversed(scan_in)):
        elements = []
        inversions = 0
        trailing = ()
        while True:
            stops = next_stop(design, net, output_ports)
            if len(stops) != 1:
                where = design.cells[elements[-1]["index"]][1] if elements else f"scan_in[{chain}]"
                problems.append(f"chain {chain}: {len(stops)} scan inputs or outputs follow {where}")
                break
            kind, target, parity, latches = stops[0]
            inversions += parity
            if kind == "port":
                if target != chain:
                    problems.append(f"chain {chain} ends at scan_out[{target}]")
                trailing = latches
                break
            if target in on_chain:
                problems.append(f"chain {chain} meets {design.cells[target][1]} a second time")
                break
            on_chain.add(target)
            cell, name, pins = design.cells[target]
            if cell.startswith("SDFL"):
                problems.append(f"chain {chain}: {name} shifts on the falling edge")
            phases = phase_of(target)
            if len(phases) != 1:
                problems.append(f"chain {chain}: {name} is clocked by {phases or 'no shift clock'}")
            latch_phases = []
            for latch in latches:
                latch_clock = phase_of(latch)
                latch_phases.append(latch_clock[0] if len(latch_clock) == 1 else "?")
            elements.append({"index": target, "name": name, "phase": phases[0] if phases else "?",
                             "latches": [design.cells[latch][1] for latch in latches],
                             "latch_phases": latch_phases})
            inversions += 1
            net = pins["QN"]
        chains.append({"elements": elements, "inversions": inversions,
                       "trailing": [design.cells[latch][1] for latch in trailing],
                       "trailing_phases": [phase_of(latch)[0] if len(phase_of(latch)) == 1 else "?" for latch in trailing]})
    return chains, on_chain, problems


def shift_delay(chain, offsets, problems, number):
    """Cycles from scan_in to scan_out, with a bit added at every crossing to an earlier phase."""
    elements = chain["elements"]
    delay = len(elements) - 1
    for sender, receiver in zip(elements, elements[1:]):
        if sender["phase"] == receiver["phase"]:
            continue
        if not receiver["latches"]:
            problems.append(f"chain {number}: {sender['name']} to {receiver['name']} crosses phases without a lockup latch")
        elif any(phase != sender["phase"] for phase in receiver["latch_phases"]):
            problems.append(f"chain {number}: the lockup latch before {receiver['name']} is not on the sender's clock")
        if offsets.get(receiver["phase"], 0) < offsets.get(sender["phase"], 0):
            delay += 1
    delay += len(chain["trailing"])
    return delay

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

TESTBENCH = """\
// ============================================================================
// scan_testbench.sv : shift simulation, written by checks/scan_chains.py
// ============================================================================

`timescale 1ns/1ps

module scan_testbench;

  localparam int  CHAINS  = {chains};
  localparam int  SAMPLES = {samples};
  localparam real PERIOD  = {period};

  localparam real INPUT_TIME  [CHAINS] = '{{{input_time}}};
  localparam real OUTPUT_TIME [CHAINS] = '{{{output_time}}};
  localparam int  DELAY       [CHAINS] = '{{{delay}}};
  localparam bit  INVERT      [CHAINS] = '{{{invert}}};

{declarations}

  int errors  [CHAINS];
  int checked [CHAINS];

  {top} dut (.*);

  // Shift clocks, first rising edge one period after the start
{clocks}

  function automatic bit pattern_bit(int chain, int index);
    int unsigned mixed;
    mixed = index * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h85EBCA6B;
    mixed = mixed ^ (mixed >> 13);
    mixed = mixed * 32'hC2B2AE35;
    mixed = mixed ^ (mixed >> 16);
    return mixed[7];
  endfunction

  // Each chain's input changes just after its first flop's edge and its
  // output is sampled just after its last flop's edge
  for (genvar chain = 0; chain < CHAINS; chain++) begin : lane
    initial begin
      scan_in[chain] = pattern_bit(chain, 0);
      #(INPUT_TIME[chain]);
      for (int index = 1; index < SAMPLES; index++) begin
        scan_in[chain] = pattern_bit(chain, index);
        #(PERIOD);
      end
    end

    initial begin
      bit expected;
      errors[chain]  = 0;
      checked[chain] = 0;
      #(OUTPUT_TIME[chain]);
      for (int sample = 0; sample < SAMPLES; sample++) begin
        if (sample >= DELAY[chain]) begin
          expected = pattern_bit(chain, sample - DELAY[chain]) ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("SCAN MISMATCH chain %0d sample %0d got %b expected %b", chain, sample, scan_out[chain], expected);
          end
        end
        #(PERIOD);
      end
    end
  end

  initial begin
    #(PERIOD * (SAMPLES + 3));
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN CHAIN %0d checked %0d errors %0d", chain, checked[chain], errors[chain]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
"""


def write_testbench(path, top, chains, delays, offsets, first_phases, last_phases, shift_ports):
    samples = max(delays) + 1 + CHECKED_BITS
    declarations = []
    for port in top.ports:
        bits = top.bits(port)
        width = f"[{top.ranges[port][0]}:{top.ranges[port][1]}] " if port in top.ranges else ""
        if top.directions.get(port) == "output":
            declarations.append(f"  wire  {width}{port};")
        elif port in ("test_mode", "scan_en"):
            declarations.append(f"  logic {width}{port} = 1'b1;")
        else:
            declarations.append(f"  logic {width}{port} = '0;")
    clocks = []
    for port, phase in shift_ports.items():
        clocks.append(f"  initial begin\n    #(PERIOD + {offsets[phase]});\n"
                      f"    forever begin\n      {port} = 1'b1;\n      #(PERIOD / 2);\n"
                      f"      {port} = 1'b0;\n      #(PERIOD / 2);\n    end\n  end\n")
    text = TESTBENCH.format(
        chains=len(chains), samples=samples, period=SHIFT_PERIOD, top=top.name,
        input_time=", ".join(f"{SHIFT_PERIOD + offsets[phase] + SAMPLE_MARGIN:.3f}" for phase in first_phases),
        output_time=", ".join(f"{SHIFT_PERIOD + offsets[phase] + SAMPLE_MARGIN:.3f}" for phase in last_phases),
        delay=", ".join(str(delay) for delay in delays),
        invert=", ".join(str(chain["inversions"] % 2) for chain in chains),
        declarations="\n".join(declarations), clocks="\n".join(clocks))
    path.write_text(text)

# ------------------------------------------------------------------------------
# Prepare: trace, figures and testbench
# ------------------------------------------------------------------------------

def prepare(options):
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    directions = read_pin_directions(options.models)
    modules = {}
    for path in options.netlist:
        modules.update(read_netlist(path))
    design = FlatDesign(modules, options.level, directions)

    shift_ports = {}
    for entry in options.phases.split(","):
        port, phase = entry.split("=")
        if phase not in PHASE_OFFSETS or port not in design.top.ports:
            raise InputError(f"phase {entry}: no such port or phase")
        shift_ports[port] = phase
    offsets = PHASE_OFFSETS
    label = options.level + "/" + "".join(shift_ports.values())
    chains, on_chain, problems = trace_chains(design, shift_ports)
    failed = False

    # Flops off every chain
    flops = [index for index, (cell, name, pins) in enumerate(design.cells)
             if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell)]
    plain = [design.cells[index][1] for index in flops if PLAIN_FLOP.match(design.cells[index][0])]
    off_chain = [design.cells[index][1] for index in flops if index not in on_chain]
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    if off_chain:
        problems.append(f"{len(off_chain)} flops are on no chain, first {off_chain[0]}")
    if options.chains and len(chains) != options.chains:
        problems.append(f"{len(chains)} chains, the specification's count is {options.chains}")

    delays = []
    for number, chain in enumerate(chains):
        delays.append(shift_delay(chain, offsets, problems, number))
        phases = " ".join(sorted({element["phase"] for element in chain["elements"]}))
        print(f"chain {number:2d}  {len(chain['elements']):5d} flops  "
              f"{sum(len(element['latches']) for element in chain['elements']) + len(chain['trailing'])} lockup latches  "
              f"{delays[-1] + 1:5d} bits  {'inverting' if chain['inversions'] % 2 else 'true':9s}  phases {phases}")

    for problem in problems[:20]:
        print(f"  {problem}")
    verdict = "PASS" if not problems else "FAIL"
    failed |= bool(problems)
    print(f"CHECK scan_trace {label} {len(chains)} chains {len(on_chain)} of {len(flops)} flops "
          f"{len(problems)} faults {verdict}")

    # Balance within each level: chains whose flops lie inside a partition instance are the partition's
    groups = {}
    for number, chain in enumerate(chains):
        first = chain["elements"][0]["name"] if chain["elements"] else ""
        owner = first.split("/")[0] if "/" in first else options.level
        groups.setdefault(owner, []).append(len(chain["elements"]))
    for owner, lengths in sorted(groups.items()):
        if owner != options.level and options.level != "dnu_band":
            continue
        shortest, longest = min(lengths), max(lengths)
        spread = 100.0 * (longest - shortest) / shortest if shortest else 100.0
        verdict = "PASS" if shortest and spread <= BALANCE_LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"CHECK scan_balance {owner} {len(lengths)} chains {shortest} to {longest} flops "
              f"{spread:.1f}% limit {BALANCE_LIMIT:.0f}% {verdict}")

    # Phase shares of the whole level, as the shift clocks reach the flops
    shares = {}
    memo = {}
    ports = {design.find(port): phase for port, phase in shift_ports.items()}
    for index in flops:
        found = clock_sources(design, design.cells[index][2]["CLK"], ports, memo)
        key = "+".join(sorted(found)) or "none"
        shares[key] = shares.get(key, 0) + 1
    share_text = " ".join(f"{key} {100.0 * count / len(flops):.1f}%" for key, count in sorted(shares.items()))
    print(f"phase shares {label}: {share_text}")
    if options.phase_limit:
        worst = max(100.0 * count / len(flops) for key, count in shares.items())
        verdict = "PASS" if worst <= PHASE_LIMIT and set(shares) <= set(PHASE_OFFSETS) else "FAIL"
        failed |= verdict == "FAIL"
        print(f"CHECK scan_phase_share {options.level} {share_text} worst {worst:.1f}% limit {PHASE_LIMIT:.0f}% {verdict}")

    first_phases = [chain["elements"][0]["phase"] if chain["elements"] else "a" for chain in chains]
    last_phases = [chain["elements"][-1]["phase"] if chain["elements"] else "a" for chain in chains]
    first_phases = [phase if phase in offsets else "a" for phase in first_phases]
    last_phases = [phase if phase in offsets else "a" for phase in last_phases]
    write_testbench(out / "scan_testbench.sv", design.top, chains, delays, offsets, first_phases, last_phases, shift_ports)
    summary = {"label": label, "chains": len(chains), "structure_failed": failed,
               "bits": [delay + 1 for delay in delays]}
    (out / "expected.json").write_text(json.dumps(summary, indent=1))
    return 1 if failed else 0

# ------------------------------------------------------------------------------
# Judge: the simulation's record
# ------------------------------------------------------------------------------

def judge(options):
    out = pathlib.Path(options.out)
    try:
        summary = json.loads((out / "expected.json").read_text())
        status = int((out / "simulation.status").read_text().strip())
        log = (out / "simulation.log").read_text()
    except (OSError, ValueError) as problem:
        raise InputError(f"{out}: no complete simulation record ({problem})") from None
    results = {int(number): (int(checked), int(errors))
               for number, checked, errors in re.findall(r"^SCAN CHAIN (\d+) checked (\d+) errors (\d+)", log, re.M)}
    for line in re.findall(r"^SCAN MISMATCH.*$", log, re.M)[:10]:
        print(f"  {line}")
    reasons = []
    if status != 0:
        reasons.append(f"simulator exit {status}")
    if "SCAN DONE" not in log:
        reasons.append("the simulation did not finish")
    if sorted(results) != list(range(summary["chains"])):
        reasons.append(f"{len(results)} chain results of {summary['chains']}")
    bad = [number for number, (checked, errors) in results.items() if errors or not checked]
    if bad:
        reasons.append(f"{len(bad)} chains shift wrongly, first chain {bad[0]}")
    if summary["structure_failed"]:
        reasons.append("the chain trace failed")
    bits = sum(checked for checked, errors in results.values())
    verdict = "FAIL" if reasons else "PASS"
    print(f"CHECK scan_shift {summary['label']} {len(results)} chains {bits} bits checked "
          f"{sum(errors for checked, errors in results.values())} errors limit 0 {verdict}"
          + (f" ({'; '.join(reasons)})" if reasons else ""))
    return 1 if reasons else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--level", default="dnu_band")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--phases", default="clk_scan_res=a,clk_scan_ctl=b")
    parser.add_argument("--chains", type=int, default=0)
    parser.add_argument("--phase-limit", action="store_true")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        return prepare(options) if options.step == "prepare" else judge(options)
    except (InputError, KeyError, ValueError) as problem:
        print(f"CHECK scan_{'trace' if options.step == 'prepare' else 'shift'} {options.level} cannot run: {problem} FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
