#!/usr/bin/env python3
"""Scan flush simulation"""

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
STAGES = ["6_final", "5_route", "4_cts", "3_place"]
LEVELS = {
    "slice": ("agg_slice", "build/agg_slice/results/asap7/agg_slice/base",
              "build/agg_slice/logs/asap7/agg_slice/base"),
    "top": ("rorqual_agg", "build/rorqual_agg/results/asap7/rorqual_agg/base",
            "build/rorqual_agg/logs/asap7/rorqual_agg/base"),
}
STITCH_LOG = "3_1_place_gp_skip_io.log"
TOP_CHAINS = 20
SLICES = 8
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")

# Simulation
# Verilator builds with four jobs, as layout runs share the machine, and
# without -march=native, under which gcc 12 miscompiles the model.
PATTERN_BITS = 256
SEED = 1
BUILD_JOBS = 4
COMPILE_TIMEOUT = 1800
RUN_TIMEOUT = 1200
VERILATOR = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_flush_tb"]
RUNS = [
    ("zeros", ["+verilator+rand+reset+0"]),
    ("ones", ["+verilator+rand+reset+1"]),
    ("random", ["+verilator+rand+reset+2", f"+verilator+seed+{SEED}"]),
]
TB_NETS = {
    "clk_core": "clk",
    "clk_reg": "clk",
    "rst_core_n": "1'b1",
    "rst_reg_n": "1'b1",
    "scan_en": "scan_en",
    "scan_in": "scan_in",
    "scan_out": "scan_out",
}


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_flush: {message}", flush=True)


def shown(path):
    """A path relative to the repository where it lies inside it."""
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def base_name(cell):
    return VT_SUFFIX.sub("", cell)


def cell_outputs():
    """Output pins of every kit cell, from the cell models."""
    outputs = {}
    for name in CELL_FILES:
        path = os.path.join(CELL_MODELS, name)
        if not os.path.exists(path):
            raise CheckError(f"no cell models at {path}")
        module = None
        with open(path) as models:
            for line in models:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = base_name(found.group(1))
                    outputs[module] = set()
                    continue
                found = re.match(r"\s*output\s+(.*?);", line)
                if found and module:
                    for pin in found.group(1).split(","):
                        outputs[module].add(pin.strip().split()[-1])
    if "SDFHx1" not in outputs or "ICGx1" not in outputs:
        raise CheckError("the cell models lack SDFHx1 or ICGx1")
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_bits(expression):
    """Bit nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"unparsed connection {expression[:60]}")
        inner = expression[1:-1]
        return [net_name(part) for part in inner.split(",") if part.strip()]
    return [net_name(expression)]


class Netlist:
    """Cells and nets of a flat netlist from write_verilog."""

    def __init__(self, path, module):
        if not os.path.exists(path):
            raise CheckError(f"no netlist {path}")
        self.path = path
        self.text = open(path).read()
        self.module = module
        self.ports = {}
        self.declared = []
        self.instances = {}
        self.spans = {}
        self.assigns = {}
        self._parse()

    def _parse(self):
        header = re.search(r"^module\s+(\w+)\s*\(", self.text, re.M)
        if not header or header.group(1) != self.module:
            raise CheckError(f"{self.path} does not hold module {self.module}")
        body_start = self.text.index(";", header.end()) + 1
        body_end = self.text.rindex("endmodule")
        statement = re.compile(r"\s*(.*?);(?=\s)", re.S)
        position = body_start
        instance_head = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
        while position < body_end:
            found = statement.match(self.text, position)
            if not found or found.end() > body_end + 1:
                rest = self.text[position:body_end].strip()
                if rest:
                    raise CheckError(f"unparsed text near {rest[:80]!r}")
                break
            position = found.end()
            text = found.group(1).strip()
            if not text:
                continue
            keyword = text.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                declared = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)$", text)
                if not declared:
                    raise CheckError(f"unparsed port {text[:80]!r}")
                name = net_name(declared.group(5))
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = declared.group(1)
                    self.declared.append((declared.group(1), name, (high, low)))
                else:
                    self.ports[name] = declared.group(1)
                    self.declared.append((declared.group(1), name, None))
                continue
            if keyword in ("wire", "tri"):
                continue
            if keyword == "assign":
                assigned = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", text)
                if not assigned:
                    raise CheckError(f"unparsed assign {text[:80]!r}")
                self.assigns[net_name(assigned.group(1))] = net_name(assigned.group(2))
                continue
            head = instance_head.match(text)
            if not head:
                raise CheckError(f"unparsed statement {text[:80]!r}")
            cell, name, body = head.group(1), net_name(head.group(2)), head.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                if pin.group(2).strip():
                    pins[pin.group(1)] = split_bits(pin.group(2))
            self.instances[name] = (cell, pins)
            self.spans[name] = (found.start(1), found.end(1))


class Chains:
    """Scan chains traced back from each scan_out bit."""

    def __init__(self, netlist, outputs, slice_lengths=None):
        self.netlist = netlist
        self.slice_lengths = slice_lengths
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell == "agg_slice":
                pin_outputs = {"scan_out", "row_credit", "out_valid", "out_done", "out_spill",
                               "out_record", "evt_insert", "evt_merge", "evt_retry", "evt_spill"}
            else:
                kind = base_name(cell)
                if kind not in outputs:
                    if cell.startswith("fakeram"):
                        pin_outputs = {"rd_out"}
                    else:
                        raise CheckError(f"cell {cell} of {name} has no model")
                else:
                    pin_outputs = outputs[kind]
            for pin, bits in pins.items():
                if pin in pin_outputs:
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = (name, pin, len(bits) - 1 - index)

    def trace(self, port):
        """Flops, slice segments and inversions from an input port to port."""
        flops = []
        segments = []
        inversions = 0
        net = port
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"{port} runs in a loop at {net}")
            seen.add(net)
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            if net != port and self.netlist.ports.get(net) == "input":
                return net, flops, segments, inversions
            if net not in self.drivers:
                raise CheckError(f"{port} traces back to net {net}, which nothing drives")
            name, pin, bit = self.drivers[net]
            cell, pins = self.netlist.instances[name]
            kind = base_name(cell)
            if kind.startswith("SDFH") and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins["SI"][0]
            elif re.match(r"(BUF|HB)", kind):
                net = pins["A"][0]
            elif kind.startswith("INV"):
                inversions += 1
                net = pins["A"][0]
            elif cell == "agg_slice" and pin == "scan_out":
                if self.slice_lengths is None:
                    raise CheckError(f"{port} passes through {name}, but no slice lengths were given")
                segments.append((name, bit))
                inversions += self.slice_lengths[bit]
                net = pins["scan_in"][len(pins["scan_in"]) - 1 - bit]
            else:
                raise CheckError(f"{port} passes through {cell} {name} pin {pin}")

    def source_port(self, net):
        """The port that drives a net through buffers, and the inversions on the way."""
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            if self.netlist.ports.get(net) == "input":
                return net, inversions
            if net not in self.drivers:
                return None, inversions
            name, pin, _ = self.drivers[net]
            cell, pins = self.netlist.instances[name]
            kind = base_name(cell)
            if re.match(r"(BUF|HB)", kind):
                net = pins["A"][0]
            elif kind.startswith("INV"):
                inversions += 1
                net = pins["A"][0]
            else:
                return f"{cell} {name}", inversions
        return None, inversions


def folders(level, args):
    """Results and logs folders of a level, from the build or from the options."""
    _, results, logs = LEVELS[level]
    if args.results:
        results = os.path.join(args.results, level)
    if args.logs:
        logs = os.path.join(args.logs, level)
    return os.path.join(ROOT, results), os.path.join(ROOT, logs)


def pick_stage(results):
    for stage in STAGES:
        path = os.path.join(results, f"{stage}.odb")
        if os.path.exists(path):
            return stage, path
    raise CheckError(f"no database in {results} ({', '.join(STAGES)})")


def export(level, results, out_dir):
    module = LEVELS[level][0]
    stage, odb = pick_stage(results)
    netlist = os.path.join(out_dir, f"{module}_{stage}.v")
    say(f"{level}: exporting {shown(odb)}")
    env = dict(os.environ, SCAN_ODB=odb, SCAN_NETLIST=netlist)
    log = os.path.join(out_dir, f"export_{level}.log")
    with open(log, "w") as handle:
        code = subprocess.call(["openroad", "-exit", "-no_splash", "-threads", "2",
                                os.path.join(ROOT, "scripts/scan_flush.tcl")],
                               cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if code != 0 or not os.path.exists(netlist):
        raise CheckError(f"openroad could not write {netlist}, see {log}")
    return stage, netlist


def stitch_counts(logs):
    """Flops per chain as the stitching step reported them."""
    log = os.path.join(logs, STITCH_LOG)
    if not os.path.exists(log):
        raise CheckError(f"no stitching log {log}")
    counts = {}
    pattern = re.compile(r"^scan_stitch: chain (\S+) to (\S+) on (\S+), (\d+) flops")
    with open(log) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                counts[found.group(2)] = (found.group(1), found.group(3), int(found.group(4)))
    if not counts:
        raise CheckError(f"{log} reports no stitched chain")
    return counts


def enable_checks(chains, netlist):
    """Every scan flop and clock gate must see scan_en upright."""
    problems = []
    gates = 0
    for name, (cell, pins) in netlist.instances.items():
        kind = base_name(cell)
        if not (kind.startswith("SDFH") or kind.startswith("ICG")):
            continue
        gates += kind.startswith("ICG")
        if "SE" not in pins:
            problems.append(f"{name} has SE open")
            continue
        source, inversions = chains.source_port(pins["SE"][0])
        if source != "scan_en" or inversions % 2:
            problems.append(f"{name} SE comes from {source} with {inversions} inversions")
    return gates, problems


def trace_level(level, netlist, outputs, logs, slice_lengths=None):
    """Trace every chain of a level and hold it to the stitching report."""
    chains = Chains(netlist, outputs, slice_lengths)
    count = 2 if level == "slice" else TOP_CHAINS
    stitched = stitch_counts(logs)
    lengths = []
    inverted = []
    on_chain = set()
    for chain in range(count):
        output = f"scan_out[{chain}]"
        start, flops, segments, inversions = chains.trace(output)
        if start != f"scan_in[{chain}]":
            raise CheckError(f"{output} traces back to {start}, not scan_in[{chain}]")
        length = len(flops) + sum(slice_lengths[bit] for _, bit in segments)
        if level == "top" and chain < 2 * SLICES:
            expected = [(f"u_slice_{chain // 2}", chain % 2)]
            if segments != expected or flops:
                raise CheckError(f"{output} holds {len(flops)} top flops and segments {segments}, "
                                 f"expected only {expected}")
        else:
            if segments:
                raise CheckError(f"{output} passes through {segments}")
            if output not in stitched or stitched[output][2] != len(flops):
                raise CheckError(f"{output} holds {len(flops)} flops, the stitching reported "
                                 f"{stitched.get(output, ('', '', 'none'))[2]}")
        overlap = on_chain.intersection(flops)
        if overlap:
            raise CheckError(f"{output} shares {len(overlap)} flops with another chain")
        on_chain.update(flops)
        lengths.append(length)
        inverted.append(inversions % 2)
        say(f"{level}: chain {chain} from scan_in[{chain}], {len(flops)} flops"
            f"{' in ' + ', '.join(f'{name} chain {bit}' for name, bit in segments) if segments else ''}"
            f", length {length}, {inversions} inversions")
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if base_name(cell).startswith("SDFH")]
    missing = len(scan_flops) - len(on_chain)
    if missing:
        raise CheckError(f"{missing} of {len(scan_flops)} scan flops are on no chain")
    gates, problems = enable_checks(chains, netlist)
    for problem in problems[:10]:
        say(f"{level}: {problem}")
    if problems:
        raise CheckError(f"{len(problems)} scan flops or clock gates miss scan_en")
    say(f"{level}: {len(scan_flops)} scan flops on {count} chains, scan_en reaches them and {gates} clock gates")
    return lengths, inverted


def spoil(netlist, kind):
    """Tie one scan enable pin low in the simulation copy."""
    chains = Chains(netlist, cell_outputs(), None)
    if kind == "flop":
        _, flops, _, _ = chains.trace("scan_out[0]")
        victim = flops[len(flops) // 2]
    else:
        victim = sorted(name for name, (cell, _) in netlist.instances.items()
                        if base_name(cell).startswith("ICG"))[0]
    start, end = netlist.spans[victim]
    text = netlist.text[start:end]
    spoiled = re.sub(r"\.SE\((?:[^()]*)\)", ".SE(1'b0)", text, count=1)
    if spoiled == text:
        raise CheckError(f"could not tie SE of {victim}")
    say(f"spoiling the copy: SE of {netlist.instances[victim][0]} {victim} tied low")
    return netlist.text[:start] + spoiled + netlist.text[end:]


TESTBENCH = r"""// Scan flush testbench
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = @chains@;
  localparam int CYCLES = @cycles@;
  localparam realtime PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               strobe;
  logic [CHAINS-1:0] pattern [CYCLES];

  // Stand for X with variables that nothing drives
  // With no X in Verilator, 'x folds to a constant, while these take the
  // run's start value: all zeros, all ones or random.
  logic [@loose_width@-1:0] loose;

  always #(PERIOD / 2) clk = ~clk;

  // Move the scan flops' outputs 100 ps after each clock edge
  // The clock tree has no delays here, so a flop clocked a few deltas late
  // would take its neighbour's new value. One strobe serves every flop; a
  // delay in each flop costs Verilator a coroutine per flop.
  assign #0.1 strobe = clk;

  // Both clocks run together in shift and the resets stay released
  // The functional inputs stay at their start value.
  @module@ dut (
@pins@
  );

  initial begin
    string run;
    string file;
    int    trace;

    // Read the pattern and open the trace
    if (!$value$plusargs("run=%s", run) || !$value$plusargs("pattern=%s", file)) begin
      $display("scan_flush_tb: FAIL, no run name or pattern");
      $finish;
    end
    $readmemh(file, pattern);
    if (!$value$plusargs("trace=%s", file)) begin
      $display("scan_flush_tb: %s: FAIL, no trace file", run);
      $finish;
    end
    trace = $fopen(file, "w");
    if (trace == 0) begin
      $display("scan_flush_tb: %s: FAIL, cannot write %s", run, file);
      $finish;
    end
    $display("scan_flush_tb: %s: shifting %0d chains for %0d cycles", run, CHAINS, CYCLES);

    // Shift the pattern into every chain at once
    // The first bit goes in before the first rising edge, later ones at
    // each falling edge.
    scan_en = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      scan_in = pattern[cycle];

      // Sample once the flops have settled after the edge
      @(posedge clk);
      #(PERIOD / 4);
      $fwrite(trace, "%h\n", scan_out);
      if (cycle % 1000 == 999) begin
        $display("scan_flush_tb: %s: cycle %0d of %0d", run, cycle + 1, CYCLES);
        $fflush();
      end
    end
    $fclose(trace);
    $display("scan_flush_tb: %s: done", run);
    $finish;
  end

endmodule

// Scan flop whose output moves at the strobe
module scan_flush_flop (
  output logic QN,
  input  wire  D,
  input  wire  SE,
  input  wire  SI,
  input  wire  CLK
);

  wire qn_now;

  SDFHx1_ASAP7_75t_R u_flop (
    .QN  (qn_now),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  always @(scan_flush_tb.strobe) begin
    QN <= qn_now;
  end

endmodule

// SRAM stub, whose data never reaches a chain in shift
module fakeram_256x128 (
  output wire [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  // Stand for X as in the testbench
  logic [127:0] loose;

  assign rd_out = loose;

endmodule
"""

STAND_IN = r"""// Slice stand-in with its two chains
// Each stage inverts, as the slice's SDFH flops do. Lengths come from the
// trace of the slice's own netlist.
module agg_slice (
@ports@
);

  localparam int LENGTH [2] = '{@lengths@};
  localparam int MAX_LENGTH = @max_length@;

  int         head [2] = '{0, 0};
  int         filled [2] = '{0, 0};
  logic       ring [2][MAX_LENGTH];
  logic [1:0] chain_out;

  // Stand for X with variables that nothing drives, as in the testbench
  logic [1:0] unknown;
  logic [@loose_width@-1:0] loose;

  // Keep each chain as a ring of its last inputs
  // The oldest input reaches scan_out after one inversion per stage. Any
  // clock edge with scan_en low loads the flops, so the contents are lost.
  always @(posedge clk_core) begin
    for (int chain = 0; chain < 2; chain++) begin
      if (scan_en === 1'b1) begin
        ring[chain][head[chain]] = scan_in[chain];
        head[chain] = (head[chain] + 1) % LENGTH[chain];
        if (filled[chain] < LENGTH[chain]) begin
          filled[chain]++;
        end
        chain_out[chain] <= filled[chain] == LENGTH[chain]
                            ? ring[chain][head[chain]] ^ LENGTH[chain][0] : unknown[chain];
      end else begin
        filled[chain] = 0;
        chain_out[chain] <= unknown[chain];
      end
    end
  end

  assign #0.1 scan_out = chain_out;

  // Functional outputs carry no meaning in shift
@outputs@

endmodule
"""


def fill(template, **values):
    return re.sub(r"@(\w+)@", lambda found: str(values[found.group(1)]), template)


def port_width(bounds):
    return 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1


def short_names(text):
    """Escaped names replaced by short ones, which keeps the generated C++ small."""
    if re.search(r"\besc_\d+\b", text):
        raise CheckError("the netlist already holds names like esc_1")
    names = {}

    # Keep an escaped simple name as the plain name, which Verilog takes as the same net
    def rename(found):
        name = found.group(0)
        if re.fullmatch(r"\\[A-Za-z_][\w$]*", name):
            return name[1:]
        if name not in names:
            names[name] = f"esc_{len(names)}"
        return names[name]

    return re.sub(r"\\\S+", rename, text)


def dut_pins(netlist, chains):
    """Pin connections of the testbench's DUT, and the width of its loose inputs."""
    lines = []
    loose = 0
    for direction, name, bounds in netlist.declared:
        width = port_width(bounds)
        if name in TB_NETS:
            net = TB_NETS[name]
            if name in ("scan_in", "scan_out") and width != chains:
                raise CheckError(f"{netlist.module} has {width} bits of {name}, not {chains}")
        elif direction == "input":
            net = f"loose[{loose + width - 1}:{loose}]"
            loose += width
        else:
            net = ""
        lines.append(f"    .{name}({net})")
    missing = {"clk_core", "scan_en", "scan_in", "scan_out"} - {name for _, name, _ in netlist.declared}
    if missing:
        raise CheckError(f"{netlist.module} lacks ports {', '.join(sorted(missing))}")
    return ",\n".join(lines), loose


def stand_in(slice_netlist, slice_lengths):
    """The slice stand-in, with the ports of the slice's own netlist."""
    ports = []
    outputs = []
    loose = 0
    for direction, name, bounds in slice_netlist.declared:
        span = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        ports.append(f"  {direction} wire{span} {name}")
        if direction == "output" and name != "scan_out":
            width = port_width(bounds)
            outputs.append(f"  assign {name} = loose[{loose + width - 1}:{loose}];")
            loose += width
    return fill(STAND_IN, ports=",\n".join(ports), outputs="\n".join(outputs),
                lengths=", ".join(str(length) for length in slice_lengths),
                max_length=max(slice_lengths), loose_width=max(loose, 1))


def run_logged(command, log, timeout):
    """Run a command into its log; None if it ran out of time."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def relay(process, handle):
    for line in process.stdout:
        handle.write(line)
        if line.startswith("scan_flush_tb:"):
            print(line, end="", flush=True)
    process.wait()
    handle.close()


def compile_bench(level, files, out_dir):
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on PATH")
    build = os.path.join(out_dir, "verilator")
    shutil.rmtree(build, ignore_errors=True)
    command = VERILATOR + ["-j", str(BUILD_JOBS), "--Mdir", build] + files
    say(f"{level}: compiling with Verilator, {BUILD_JOBS} jobs")
    started = time.time()
    log = os.path.join(out_dir, f"compile_{level}.log")
    code = run_logged(command, log, COMPILE_TIMEOUT)
    if code is None:
        raise CheckError(f"verilator did not finish in {COMPILE_TIMEOUT} s, see {log}")
    binary = os.path.join(build, "Vscan_flush_tb")
    if code != 0 or not os.path.exists(binary):
        raise CheckError(f"verilator failed, see {log}")
    say(f"{level}: compiled in {time.time() - started:.0f} s")
    return binary


def run_flush(level, binary, pattern, cycles, out_dir):
    """Traces of scan_out from every start state, run side by side."""
    names = [run for run, _ in RUNS]
    say(f"{level}: simulating from the {', '.join(names[:-1])} and {names[-1]} start states")
    started = time.time()
    jobs = []
    for run, plusargs in RUNS:
        trace = os.path.join(out_dir, f"trace_{run}.hex")
        if os.path.exists(trace):
            os.remove(trace)
        log = os.path.join(out_dir, f"sim_{level}_{run}.log")
        process = subprocess.Popen([binary, f"+run={run}", f"+pattern={pattern}", f"+trace={trace}"]
                                   + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
        thread = threading.Thread(target=relay, args=(process, open(log, "w")))
        thread.start()
        jobs.append((run, process, thread, trace, log))

    # Stop every run once one is out of time
    deadline = started + RUN_TIMEOUT
    for _, _, thread, _, _ in jobs:
        thread.join(max(0.0, deadline - time.time()))
    if any(thread.is_alive() for _, _, thread, _, _ in jobs):
        for _, process, thread, _, _ in jobs:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
            thread.join()
        raise CheckError(f"the {level} simulation did not finish in {RUN_TIMEOUT} s")
    say(f"{level}: simulation took {time.time() - started:.0f} s")

    # Read each run's trace
    traces = {}
    for run, process, _, trace, log in jobs:
        with open(log) as handle:
            text = handle.read()
        if process.returncode != 0 or f"scan_flush_tb: {run}: done" not in text or "FAIL" in text:
            raise CheckError(f"the {run} run failed, see {log}")
        with open(trace) as handle:
            lines = handle.read().split()
        try:
            traces[run] = [int(line, 16) for line in lines]
        except ValueError:
            raise CheckError(f"unparsed trace {trace}")
        if len(traces[run]) != cycles:
            raise CheckError(f"{trace} holds {len(traces[run])} cycles, not {cycles}")
    return traces


def judge(level, lengths, inverted, words, traces):
    """Hold every chain's output to the pattern; the number of failed chains."""
    failures = 0
    for chain, (length, flag) in enumerate(zip(lengths, inverted)):
        expected = [(word >> chain) & 1 for word in words]
        outputs = {run: [(word >> chain) & 1 for word in trace] for run, trace in traces.items()}

        # Compare from the first filled cycle on, in every run
        compared = 0
        wrong = 0
        for run, bits in outputs.items():
            for cycle in range(length - 1, len(bits)):
                compared += 1
                if bits[cycle] != expected[cycle - length + 1] ^ flag:
                    if wrong < 5:
                        say(f"{level}: chain {chain} {run} run, cycle {cycle} scan_out {bits[cycle]}, "
                            f"expected {expected[cycle - length + 1] ^ flag}")
                    wrong += 1

        # Count a bit as known where the zeros and ones runs agree
        # Verilator has no X, so a bit that still depends on the start state
        # shows as a difference between those two runs.
        known = [cycle for cycle, (zero, one) in enumerate(zip(outputs["zeros"], outputs["ones"]))
                 if zero == one]
        early = sum(1 for cycle in known if cycle < length - 1)
        first = f"first bit out at cycle {known[0] + 1}" if known else "no known bit out"
        passed = wrong == 0 and early == 0 and known and known[0] == length - 1
        failures += not passed
        say(f"{level}: chain {chain} {'pass' if passed else 'FAIL'}, length {length}, "
            f"{'inverting' if flag else 'upright'}, {first}, {compared} bits compared in {len(outputs)} runs, "
            f"{wrong} wrong, {early} known before the fill")
    return failures


def simulate(level, netlist, text, lengths, inverted, slice_netlist, slice_lengths, out_dir):
    """Flush every chain in Verilator on the netlist with the kit's cell models."""
    module = LEVELS[level][0]
    chains = len(lengths)
    cycles = max(lengths) + PATTERN_BITS

    # Write the simulation copy of the netlist
    sim_netlist = os.path.join(out_dir, f"{module}_sim.v")
    text = short_names(text)
    text = re.sub(r"\bSDFHx\d_ASAP7_75t_(?:R|L|SL)\b", "scan_flush_flop", text)
    text = re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)
    with open(sim_netlist, "w") as handle:
        handle.write(text)

    # Write the testbench and the pattern
    pins, loose = dut_pins(netlist, chains)
    bench = fill(TESTBENCH, chains=chains, cycles=cycles, module=module, pins=pins,
                 loose_width=max(loose, 1))
    if level == "top":
        bench += "\n" + stand_in(slice_netlist, slice_lengths)
    bench_path = os.path.join(out_dir, "scan_flush_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench)
    generator = random.Random(SEED)
    words = [generator.getrandbits(chains) for _ in range(cycles)]
    pattern = os.path.join(out_dir, "pattern.hex")
    with open(pattern, "w") as handle:
        handle.writelines(f"{word:0{(chains + 3) // 4}x}\n" for word in words)

    # Build, run and judge
    files = [bench_path, sim_netlist] + [os.path.join(CELL_MODELS, name) for name in CELL_FILES]
    binary = compile_bench(level, files, out_dir)
    traces = run_flush(level, binary, pattern, cycles, out_dir)
    failures = judge(level, lengths, inverted, words, traces)
    if failures:
        raise CheckError(f"{failures} of {chains} chains failed the flush")


def main():
    parser = argparse.ArgumentParser(description="Scan flush on the placed or routed netlist")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--out", default=os.path.join(ROOT, "build/own_checks/scan_flush"))
    parser.add_argument("--spoil", choices=["flop", "clock-gate"],
                        help="tie one scan enable pin low, to see the check fail")
    parser.add_argument("--results", help="folder with a folder per level (slice, top) holding its "
                        "databases, instead of the build's results")
    parser.add_argument("--logs", help="folder with a folder per level holding its stitching log "
                        f"({STITCH_LOG}), instead of the build's logs")
    args = parser.parse_args()
    out_dir = os.path.join(args.out, args.level + ("_" + args.spoil if args.spoil else ""))
    os.makedirs(out_dir, exist_ok=True)

    try:
        outputs = cell_outputs()

        # Trace the slice, whose lengths the top needs too
        results, logs = folders("slice", args)
        stage, path = export("slice", results, out_dir)
        slice_netlist = Netlist(path, "agg_slice")
        say(f"slice: {stage}, {len(slice_netlist.instances)} cells")
        slice_lengths, slice_inverted = trace_level("slice", slice_netlist, outputs, logs)

        # Trace the top, with each slice standing in as its two chains
        if args.level == "slice":
            netlist, lengths, inverted = slice_netlist, slice_lengths, slice_inverted
        else:
            results, logs = folders("top", args)
            stage, path = export("top", results, out_dir)
            netlist = Netlist(path, "rorqual_agg")
            say(f"top: {stage}, {len(netlist.instances)} cells, the slices stand in as their chains")
            lengths, inverted = trace_level("top", netlist, outputs, logs, slice_lengths)

        # Flush every chain in Verilator
        text = spoil(netlist, args.spoil) if args.spoil else netlist.text
        simulate(args.level, netlist, text, lengths, inverted, slice_netlist, slice_lengths, out_dir)
    except CheckError as error:
        say(f"FAIL {args.level}: {error}")
        return 1
    say(f"PASS {args.level}: {len(lengths)} chains flushed at their traced lengths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
