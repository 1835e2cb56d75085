#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : gate-level scan load, capture and unload
# ============================================================================

import argparse
import functools
import gzip
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_chains  # noqa: E402

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MODEL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
PHYSICAL_FILE = "empty.v"

# Flop outputs are delayed by CLOCK_TO_Q ps in the models. Clock buffers
# and gates stay at zero delay, so a flop never sees its neighbour's new
# output at its own edge, whatever the clock tree depth in delta cycles.
CLOCK_TO_Q = 10
EDGE_SAMPLE = 100
LEVELS = {"msched_tile": {"half": 2500, "edges": 1}, "msched_top": {"half": 625, "edges": 4}}
TILE_CAPTURE = [(0, "stop", "clk", 0, None, None), (1, "set", "scan_en", 0, None, None),
                (2, "pulse", "clk", 1, None, None), (3, "set", "scan_en", 1, None, None)]
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class SimError(Exception):
    pass


# ============================================================================
# Chain definitions
# ============================================================================

def read_definition(path):
    if not Path(path).is_file():
        raise SimError(f"no chain file {path}")
    definition = check_chains.read_definition(path)
    if definition["problems"]:
        raise SimError(f"{path}: {definition['problems'][0]}")
    if definition["design"] not in LEVELS:
        raise SimError(f"{path}: design {definition['design']} is neither tile nor top")
    return definition


def tile_bits(definition):
    """Bits of each tile chain in position order: [(instance, parity)]."""
    bits = {}
    for chain, (length, _, _, _) in definition["chains"].items():
        members = sorted(definition["flops"].get(chain, []))
        if [member[0] for member in members] != list(range(length)):
            raise SimError(f"tile chain {chain}: {len(members)} flop lines for a length of {length}")
        bits[chain] = [(member[3], member[1]) for member in members]
    return bits


def top_bits(definition, tile_definition):
    """Bits of each top chain, tile segments expanded, and the lockup latches."""
    tiles = tile_bits(tile_definition)
    bits = {}
    latches = {}
    for chain, (length, _, _, _) in definition["chains"].items():
        elements = [(entry[0], "flop", entry) for entry in definition["flops"].get(chain, [])]
        elements += [(entry[0], "segment", entry) for entry in definition["segments"].get(chain, [])]
        elements.sort()
        chain_bits = []
        for position, kind, entry in elements:
            if position != len(chain_bits):
                raise SimError(f"chain {chain}: element at position {position}, expected {len(chain_bits)}")
            if kind == "flop":
                chain_bits.append((entry[3], entry[1]))
                continue
            _, instance, tile_chain, size, parity, _ = entry
            if len(tiles.get(tile_chain, [])) != size:
                raise SimError(f"chain {chain}: {instance} segment of {size} bits, tile chain "
                               f"{tile_chain} has {len(tiles.get(tile_chain, []))}")
            chain_bits += [(f"{instance}/{name}", parity ^ bit_parity)
                           for name, bit_parity in tiles[tile_chain]]
        if len(chain_bits) != length:
            raise SimError(f"chain {chain}: {len(chain_bits)} bits for a length of {length}")
        bits[chain] = chain_bits
        latches[chain] = sorted((entry[0], entry[1], entry[2])
                                for entry in definition["latches"].get(chain, []))
    return bits, latches


# ============================================================================
# Netlists and cell models
# ============================================================================

def netlist_from(path, work, name):
    path = Path(path).absolute()
    if not path.is_file():
        raise SimError(f"no netlist or database {path}")
    if path.suffix != ".odb":
        return path
    netlist = work / f"{name}.v"
    script = work / f"{name}_write_verilog.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", str(script)],
                            capture_output=True, text=True)
    (work / f"{name}_write_verilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        raise SimError(f"write_verilog of {path} failed, see {work / (name + '_write_verilog.log')}")
    return netlist


def normal(name):
    return name.strip().lstrip("\\").replace("\\", "")


def verilog_name(name):
    return name if IDENTIFIER.match(name) else f"\\{name} "


def parse_netlist(path):
    """Modules of a structural netlist: name -> {ports, instances}."""
    modules = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        body = match.group(3)
        ports = []
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                       body, re.M):
            direction, msb, lsb, names = declaration.groups()
            for port in names.split(","):
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports.append((direction, normal(port), width))
        instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
        instances = [(cell, name) for cell, name in instances
                     if cell not in ("module", "input", "output", "inout", "wire", "assign", "reg")]
        modules[match.group(1)] = {"ports": ports, "instances": instances}
    return modules


def leaf_references(modules, top):
    """Every leaf instance below top: normal path -> Verilog reference, cell."""
    references = {}

    def walk(module, path, reference):
        for cell, name in modules[module]["instances"]:
            child_path = f"{path}/{normal(name)}" if path else normal(name)
            child_reference = f"{reference}.{verilog_name(normal(name))}"
            if cell in modules:
                walk(cell, child_path, child_reference)
            else:
                references[child_path] = (child_reference, cell)

    walk(top, "", "dut")
    return references


def read_models():
    models = {}
    for file_name in MODEL_FILES + [PHYSICAL_FILE]:
        path = MODEL_DIR / file_name
        if not path.is_file():
            raise SimError(f"no cell model file {path}")
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            outputs = []
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(3), re.M):
                outputs += [port.strip() for port in declaration.group(1).split(",")]
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            models[match.group(1)] = (ports, outputs, file_name)
    return models


@functools.lru_cache(maxsize=None)
def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_group(cell):
    """The cell group from the TT Liberty file of the cell's flavour."""
    flavour = {"L": "LVT", "SL": "SLVT", "R": "RVT"}.get(cell.rsplit("_", 1)[1], "")
    for path in sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_*_{flavour}_TT_*.lib*")):
        text = liberty_text(path)
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        depth = 0
        for end in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        return text[start:end], path.name
    return None, None


def liberty_expression(function, names=None):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = names or {}
    return re.sub(r"\b[A-Za-z_]\w*\b", lambda word: names.get(word.group(0), word.group(0)), expression)


def liberty_attributes(group):
    attributes = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', group))
    attributes.pop("power_down_function", None)
    return attributes


def liberty_state(cell, body, file_name):
    """State declaration and update of an ff, latch or statetable group."""
    ff = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
    latch = re.search(r"\blatch\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
    table = re.search(r'\bstatetable\s*\(\s*"([^"]*)"\s*,\s*"(\w+)"\s*\)\s*\{\s*\\?\s*table\s*:\s*"(.*?)"',
                      body, re.S)
    if ff:
        state, inverse = ff.group(1), ff.group(2)
        attributes = liberty_attributes(ff.group(3))
        if set(attributes) != {"clocked_on", "next_state"}:
            raise SimError(f"{cell}: ff attributes {sorted(attributes)} in {file_name}")
        clock = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", attributes["clocked_on"])
        if not clock:
            raise SimError(f"{cell}: clocked_on \"{attributes['clocked_on']}\" in {file_name}")
        edge = "negedge" if clock.group(1) else "posedge"
        names = {"D": "D_model", "CLK": "CLK_model"}
        # The clock-to-Q delay sits on the state, not on a delayed continuous
        # assignment to the output. With the latter, Verilator 5.032 lost bits
        # in the first shift rounds, as if the output kept its random start.
        lines = [f"  reg {state};", f"  wire {inverse} = ~{state};",
                 f"  always @({edge} {names.get(clock.group(2), clock.group(2))})",
                 f"    {state} <= #{CLOCK_TO_Q} {liberty_expression(attributes['next_state'], names)};"]
        return "flop", lines
    if latch:
        state, inverse = latch.group(1), latch.group(2)
        attributes = liberty_attributes(latch.group(3))
        if set(attributes) != {"enable", "data_in"}:
            raise SimError(f"{cell}: latch attributes {sorted(attributes)} in {file_name}")
        lines = [f"  reg {state};", f"  wire {inverse} = ~{state};",
                 f"  always_latch if ({liberty_expression(attributes['enable'])})",
                 f"    {state} = {liberty_expression(attributes['data_in'])};"]
        return "latch", lines
    if table:
        inputs, state = table.group(1).split(), table.group(2)
        lines = [f"  reg {state};", "  always_latch begin"]
        keyword = "if"
        for row in table.group(3).replace("\\", " ").split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"] \
                    or fields[2] not in (["L"], ["H"], ["N"]):
                raise SimError(f"{cell}: statetable row \"{row.strip()}\" in {file_name}")
            if fields[2] == ["N"]:
                continue
            terms = [f"{'~' if level == 'L' else ''}{pin}" for pin, level in zip(inputs, fields[0])
                     if level != "-"]
            value = int(fields[2] == ["H"])
            lines.append(f"    {keyword} ({' & '.join(terms) or '1'}) {state} = 1'b{value};")
            keyword = "else if"
        return "latch", lines + ["  end"]
    return None, []


def liberty_model(cell, sequential=False):
    """A model from the cell's Liberty functions, with flop outputs delayed."""
    body, file_name = liberty_group(cell)
    if body is None:
        raise SimError(f"{cell} has neither a Verilog model nor a Liberty cell")
    if re.search(r"\b(ff|latch|statetable)\s*\(", body) and not sequential:
        raise SimError(f"{cell} is sequential and has no Verilog model")
    kind, state_lines = liberty_state(cell, body, file_name)

    # Pins in Liberty order, each up to the next pin group
    pins = list(re.finditer(r"\bpin\s*\((\w+)\)", body))
    inputs, outputs, assigns = [], [], []
    for index, pin in enumerate(pins):
        pin_body = body[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
        function = re.search(r'\b(?:state_)?function\s*:\s*"([^"]+)"', pin_body)
        if direction and direction.group(1) == "input":
            inputs.append(pin.group(1))
        elif direction and direction.group(1) == "output" and function:
            outputs.append(pin.group(1))
            assigns.append(f"  assign {pin.group(1)} = {liberty_expression(function.group(1))};")
    if not outputs:
        raise SimError(f"{cell}: no output function in {file_name}")
    lines = [f"module {cell} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs] + [f"  input {pin};" for pin in inputs]

    # A flop's D and CLK get nets of their own, so that the testbench can
    # force them for this flop alone
    if kind == "flop":
        lines += [f"  wire {pin}_model;" for pin in ("D", "CLK") if pin in inputs]
        lines += [f"  assign {pin}_model = {pin};" for pin in ("D", "CLK") if pin in inputs]
    return "\n".join(lines + state_lines + assigns + ["endmodule"]), kind


def write_cell_models(cells, path):
    """Wrappers that map each LVT or SLVT cell on the RVT model of the kit."""
    models = read_models()
    text = ["`timescale 1ps/1ps", ""]
    mapped, derived, latches = [], [], []
    for cell in sorted(cells):
        base = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell)
        sequential = re.match(r"(DFF|SDF|DHL|DLL|ICG)", cell)
        flop = re.match(r"(DFF|SDF)", cell)
        if cell == base:
            if flop:
                raise SimError(f"{cell} would run without its clock-to-Q delay")
            continue
        if base not in models:
            text.append(liberty_model(cell)[0])
            derived.append(cell)
            continue
        ports, outputs, _ = models[base]
        text.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            text.append(f"  {'output' if port in outputs else 'input'} {port};")
        # A flop's D and CLK get nets of their own, so that the testbench can
        # force them for this flop alone. Icarus merges port nets, and a
        # force on the port would reach every load of the driving net.
        inner = [port for port in ports if flop and (port in outputs or port in ("D", "CLK"))]
        if inner:
            text.append("  wire " + ", ".join(f"{port}_model" for port in inner) + ";")
        for port in inner:
            if port in outputs:
                text.append(f"  assign #{CLOCK_TO_Q} {port} = {port}_model;")
            else:
                text.append(f"  assign {port}_model = {port};")
        connections = ", ".join(f".{port}({port}_model)" if port in inner else f".{port}({port})"
                                for port in ports)
        text.append(f"  {base} u_model ({connections});" if ports else f"  {base} u_model ();")
        text.append("endmodule")
        mapped.append(cell)
        if sequential and not flop:
            latches.append(cell)
    path.write_text("\n".join(text) + "\n")
    notes = [f"{len(mapped)} cell types on the kit's RVT models, flop outputs delayed {CLOCK_TO_Q} ps",
             f"latches and clock gates at zero delay: {' '.join(latches) or 'none'}",
             f"from Liberty functions: {' '.join(derived) or 'none'}"]
    return [MODEL_DIR / name for name in MODEL_FILES + [PHYSICAL_FILE]], notes


def write_liberty_models(cells, path):
    """Models of every cell from Liberty, for a simulator without UDPs or specify."""
    physical = {name for name, (ports, _, file_name) in read_models().items()
                if file_name == PHYSICAL_FILE and not ports}
    text = ["`timescale 1ps/1ps", ""]
    kinds = {"flop": [], "latch": [], None: [], "physical": []}
    for cell in sorted(cells):
        if re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell) in physical:
            text += [f"module {cell};", "endmodule"]
            kinds["physical"].append(cell)
            continue
        model, kind = liberty_model(cell, sequential=True)
        text.append(model)
        kinds[kind].append(cell)
    path.write_text("\n".join(text) + "\n")
    notes = [f"{len(kinds[None])} combinational and {len(kinds['flop'])} flop cell types from Liberty "
             f"functions, flop outputs delayed {CLOCK_TO_Q} ps",
             f"latches and clock gates at zero delay: {' '.join(kinds['latch']) or 'none'}",
             f"{len(kinds['physical'])} physical cell types empty, two-state with random start values"]
    return notes


# ============================================================================
# Testbench
# ============================================================================

def port_declarations(ports, rng, level):
    declarations = []
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        connections.append(f".{name}({name})")
        if direction != "input":
            declarations.append(f"  wire  {vector}{name};")
        elif name in ("clk", "ring_clk", "test_mode", "scan_en", "scan_in"):
            declarations.append(f"  logic {vector}{name} = '0;")
        elif "rst" in name:
            released = int(name.endswith("_n"))
            start = 1 - released if level == "msched_top" else released
            declarations.append(f"  logic {vector}{name} = {start};")
        else:
            declarations.append(f"  logic {vector}{name} = {width}'h{rng.getrandbits(width):x};")
    return declarations, connections


def sample_task(name, pin, references):
    lines = [f"  task automatic {name};"]
    for index, reference in enumerate(references):
        lines.append(f"    sample[{index}] = {reference}.{pin};")
    lines.append("  endtask")
    return lines


def write_testbench(path, level, ports, references, launching, steps, rounds, capture_round, rng):
    timing = LEVELS[level]
    declarations, connections = port_declarations(ports, rng, level)
    resets = [name for direction, name, _ in ports if direction == "input" and "rst" in name]
    lines = [
        "`timescale 1ps/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int HALF          = {timing['half']};",
        f"  localparam int EDGES         = {timing['edges']};",
        f"  localparam int ROUNDS        = {rounds};",
        f"  localparam int CAPTURE_ROUND = {capture_round};",
        f"  localparam int BITS          = {len(references)};",
        "",
        *declarations,
        "",
        "  logic [11:0]     stimulus [0:ROUNDS-1];",
        "  logic [BITS-1:0] sample;",
        f"  logic [{max(len(launching), 1) - 1}:0] launch_value;",
        "  integer          fd;",
        "  integer          round;",
        "",
        f"  {level} dut (",
        ",\n".join(f"    {connection}" for connection in connections),
        "  );",
        "",
        "  task automatic pulse;",
        "    #HALF clk = 1;",
        "    #HALF clk = 0;",
        "  endtask",
        "",
        *sample_task("sample_qn", "QN", references),
        *sample_task("sample_d", "D_model", references),
        *sample_task("sample_clk", "CLK_model", references),
        "",
    ]

    # Samples are written bit by bit, because Verilator refuses a $fwrite
    # argument wider than 8192 bits
    lines += ["  task automatic write_sample;",
              "    for (int index = BITS - 1; index >= 0; index--) $fwrite(fd, \"%b\", sample[index]);",
              "    $fwrite(fd, \"\\n\");", "  endtask", ""]

    # Capture
    # The last flop ahead of each lockup latch captures the complement of its
    # loaded bit, so that a latch that passes the loaded bit always shows. Its
    # D is forced, and its clock is forced high after the edge in case its
    # clock gate is closed. Both are released with every group clock low.
    lines.append("  task automatic capture;")
    for number, action, signal, value, _, groups in steps:
        if action == "stop":
            lines.append(f"    if (clk !== 1'b0) $fwrite(fd, \"error clk not stopped low\\n\");")
        elif action == "set":
            lines.append(f"    #HALF {signal} = {value};")
        elif action == "pulse" and (groups == "1111" or level == "msched_tile"):
            if value != 1:
                raise SimError(f"capture step {number}: the capture edge must be a single pulse")
            lines += ["    #HALF;", "    sample_qn;", "    $fwrite(fd, \"qn \");", "    write_sample;"]
            for index, reference in enumerate(launching):
                lines.append(f"    launch_value[{index}] = {reference}.QN;")
                lines.append(f"    force {reference}.D_model = launch_value[{index}];")
            lines += ["    #HALF;", "    sample_d;", "    $fwrite(fd, \"d \");", "    write_sample;",
                      "    sample_clk;", "    $fwrite(fd, \"clk_before \");", "    write_sample;",
                      "    clk = 1;", f"    #{EDGE_SAMPLE // 2};"]
            lines += [f"    force {reference}.CLK_model = 1'b1;" for reference in launching]
            lines += [f"    #{EDGE_SAMPLE - EDGE_SAMPLE // 2};", "    sample_clk;",
                      "    $fwrite(fd, \"clk_after \");", "    write_sample;", f"    #(HALF - {EDGE_SAMPLE}) clk = 0;"]
        else:
            lines.append(f"    repeat ({value}) pulse;")
        if groups is not None:
            lines.append(f"    $fwrite(fd, \"step {number} %b %b\\n\", scan_clk0_out, scan_clk3_out);")
    for reference in launching:
        lines += [f"    release {reference}.D_model;", f"    release {reference}.CLK_model;"]
    lines += ["  endtask", ""]

    # Main sequence
    lines += ["  initial begin", "    fd = $fopen(\"scan_shift.out\", \"w\");",
              "    $readmemb(\"stimulus.mem\", stimulus);"]
    if level == "msched_top":
        # Functional start: resets asserted, then released
        lines += ["    repeat (8) begin", "      ring_clk = ~ring_clk;", "      pulse;", "    end"]
        lines += [f"    {name} = 1;" for name in resets]
        lines += ["    repeat (24) begin", "      ring_clk = ~ring_clk;", "      pulse;",
                  "      $fwrite(fd, \"functional %b %b\\n\", scan_clk0_out, scan_clk3_out);", "    end",
                  "    ring_clk = 0;", "    #HALF test_mode = 1;",
                  "    #HALF $fwrite(fd, \"test_mode %b %b\\n\", scan_clk0_out, scan_clk3_out);",
                  "    scan_en = 1;"]
    else:
        lines += ["    test_mode = 1;", "    scan_en   = 1;"]
    lines += [
        "    for (round = 0; round < ROUNDS; round++) begin",
        "      if (round == CAPTURE_ROUND) capture;",
        "      scan_in = stimulus[round];",
        "      #HALF $fwrite(fd, \"out %0d %b\\n\", round, scan_out);",
        "      clk = 1;",
        "      #HALF clk = 0;",
    ]
    if level == "msched_top":
        lines.append("      if (round == 0) $fwrite(fd, \"first %b %b\\n\", scan_clk0_out, scan_clk3_out);")
    lines += [
        "      repeat (EDGES - 1) pulse;",
        "      if (round % 500 == 0) begin",
        "        $display(\"round %0d of %0d at %0t\", round, ROUNDS, $time);",
        "        $fflush;",
        "      end",
        "    end",
        "    $fwrite(fd, \"end\\n\");",
        "    $fclose(fd);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Results
# ============================================================================

def read_results(path, bits):
    results = {"out": {}, "step": {}, "functional": [], "error": []}
    if not path.is_file():
        raise SimError(f"the simulation wrote no {path.name}")
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "out":
            results["out"][int(words[1])] = words[2][::-1]
        elif words[0] in ("qn", "d", "clk_before", "clk_after"):
            if len(words[1]) != bits:
                raise SimError(f"{words[0]} sample of {len(words[1])} bits, expected {bits}")
            results[words[0]] = words[1][::-1]
        elif words[0] == "step":
            results["step"][int(words[1])] = words[2] + words[3]
        elif words[0] == "functional":
            results["functional"].append(words[1] + words[2])
        elif words[0] in ("test_mode", "first"):
            results[words[0]] = words[1] + words[2]
        elif words[0] == "end":
            results["end"] = True
        else:
            results["error"].append(line)
    return results


def flip(bit, parity):
    return bit if bit not in "01" else str(int(bit) ^ parity)


def analyse(level, definition, bits, latches, stimulus, results, steps, capture_round):
    """Per-chain counts and the list of problems."""
    problems = list(results["error"])
    if not results.get("end"):
        problems.append("the simulation did not reach its end")
    for name in ("qn", "d", "clk_before", "clk_after"):
        if name not in results:
            problems.append(f"no {name} sample at the capture")
            return {}, problems

    # Protocol at the top
    if level == "msched_top":
        functional = results["functional"]
        if not functional or any(levels != "00" for levels in functional):
            problems.append(f"scan_clk0_out, scan_clk3_out in the functional mode: {sorted(set(functional))}")
        if results.get("test_mode") != "00":
            problems.append(f"scan_clk0_out, scan_clk3_out after test_mode rose: {results.get('test_mode')}")
        if results.get("first") != "10":
            problems.append(f"scan_clk0_out, scan_clk3_out after the first test edge: {results.get('first')}")
        for number, _, _, _, _, groups in steps:
            expected = groups[0] + groups[3]
            if results["step"].get(number) != expected:
                problems.append(f"capture step {number}: scan_clk0_out, scan_clk3_out "
                                f"{results['step'].get(number)}, expected {expected}")

    rows = {}
    offset = 0
    for chain, chain_bits in sorted(bits.items()):
        length = len(chain_bits)
        out_parity = definition["chains"][chain][3]
        row = {"length": length, "loaded": 0, "captured": 0, "flushed": 0, "flush_bits": 0,
               "clocked": 0, "latches": 0, "x": 0, "errors": []}
        fail = row["errors"].append

        # Load: every flop holds its stimulus bit with its parity
        captured = []
        for position, (name, parity) in enumerate(chain_bits):
            index = offset + position
            held = flip(results["qn"][index], 1)
            loaded = str(int(stimulus[capture_round - 1 - position][chain]) ^ parity)
            if held == loaded:
                row["loaded"] += 1
            else:
                fail(f"position {position} {name} holds {held} after the load, expected {loaded}")
            before, after = results["clk_before"][index], results["clk_after"][index]
            if before + after == "01":
                row["clocked"] += 1
                captured.append(results["d"][index])
            elif before + after == "00":
                captured.append(held)
            else:
                fail(f"position {position} {name} clock {before} then {after} at the capture edge")
                captured.append("x")
        offset += length

        # Unload: captured bits, then the bits shifted in since
        for round_number in range(len(stimulus)):
            out = results["out"].get(round_number, "?" * 12)[chain]
            if round_number < length:
                continue
            if capture_round <= round_number < capture_round + length:
                position = length - 1 - (round_number - capture_round)
                expected = flip(captured[position], chain_bits[position][1] ^ out_parity)
                kind = "captured"
            else:
                expected = str(int(stimulus[round_number - length][chain]) ^ out_parity)
                kind = "flushed"
                row["flush_bits"] += 1
            if out not in "01":
                row["x"] += 1
                fail(f"round {round_number}: scan_out is {out}")
            elif expected not in "01":
                fail(f"round {round_number}: expected bit is {expected}")
            elif out == expected:
                row[kind] += 1
            else:
                fail(f"round {round_number}: {kind} bit {out}, expected {expected}")

        # Lockup latches: the launching group's captured bit crosses, which the
        # forced D pin makes differ from the loaded bit
        for position, name, _ in latches.get(chain, []):
            last = position - 1
            round_number = capture_round + length - 1 - last
            out = results["out"].get(round_number, "?" * 12)[chain]
            expected = flip(captured[last], chain_bits[last][1] ^ out_parity)
            loaded = flip(flip(results["qn"][offset - length + last], 1), chain_bits[last][1] ^ out_parity)
            if expected == loaded:
                fail(f"latch {name}: captured and loaded bits are equal, the check is undecided")
            elif out == expected:
                row["latches"] += 1
            elif out == loaded:
                fail(f"latch {name} passed the loaded bit, not the captured one")
            else:
                fail(f"latch {name}: bit {out}, expected {expected}")

        # Flush latency and parity, when the flush fails
        if row["flushed"] != row["flush_bits"]:
            best = max(((sum(results["out"].get(r, "?" * 12)[chain] == str(int(stimulus[r - latency][chain]) ^ p)
                             for r in range(capture_round + length + 16, len(stimulus))), latency, p)
                        for latency in range(max(1, length - 16), length + 17) for p in (0, 1)))
            row["errors"].insert(0, f"flush matches best at latency {best[1]} parity {best[2]} "
                                    f"({best[0]} bits), the file gives {length} {out_parity}")
        rows[chain] = row
        problems += [f"chain {chain}: {error}" for error in row["errors"][:3]]
        if len(row["errors"]) > 3:
            problems.append(f"chain {chain}: {len(row['errors']) - 3} more mismatches")
    return rows, problems


# ============================================================================
# Main
# ============================================================================

def run_tool(command, log_path, work, timeout):
    """Exit code and log of one tool, killed with its children at the time limit."""
    if shutil.which(command[0]) is None:
        raise SimError(f"{command[0]} is not found or not executable")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SimError(f"{Path(command[0]).name} did not finish within {timeout} s, see {log_path}")
        finally:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
    return code, log_path.read_text(errors="replace")


def run(args):
    start = time.time()
    work = Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)

    definition = read_definition(args.chains)
    level = definition["design"]
    steps = TILE_CAPTURE
    latches = {}
    if level == "msched_top":
        if not (args.tile_chains and args.tile_netlist):
            raise SimError("the top needs --tile-chains and --tile-netlist")
        problems = []
        check_chains.check_capture(definition["capture"], problems)
        if problems:
            raise SimError(f"capture sequence: {problems[0]}")
        steps = definition["capture"]
        bits, latches = top_bits(definition, read_definition(args.tile_chains))
    else:
        bits = tile_bits(definition)
    if sorted(bits) != list(range(12)):
        raise SimError(f"chains {sorted(bits)}, expected 0 to 11")

    # Netlists and models
    netlists = [netlist_from(args.netlist, work, level)]
    if level == "msched_top":
        netlists.append(netlist_from(args.tile_netlist, work, "msched_tile"))
    modules = {}
    for netlist in netlists:
        modules.update(parse_netlist(netlist))
    if level not in modules:
        raise SimError(f"no module {level} in {netlists[0]}")
    references = leaf_references(modules, level)
    cells = {cell for module in modules.values() for cell, _ in module["instances"] if cell not in modules}
    if args.simulator == "icarus":
        model_files, notes = write_cell_models(cells, work / "cell_models.v")
    else:
        notes = write_liberty_models(cells, work / "cell_models.v")
    for note in notes:
        print(f"models: {note}")

    ordered = []
    for chain in range(12):
        for name, _ in bits[chain]:
            if normal(name) not in references:
                raise SimError(f"chain {chain}: no instance {name} in the netlist")
            reference, cell = references[normal(name)]
            if not cell.startswith("SDF"):
                raise SimError(f"chain {chain}: {name} is a {cell}, not a scan flop")
            ordered.append(reference)
    launching = []
    for chain in range(12):
        for position, _, _ in latches.get(chain, []):
            launching.append(references[normal(bits[chain][position - 1][0])][0])

    # Stimulus: load, unload with a second pattern, flush
    rng = random.Random(args.seed)
    longest = max(len(chain_bits) for chain_bits in bits.values())
    flush = longest if args.flush_rounds is None else args.flush_rounds
    rounds = 2 * longest + flush
    stimulus = ["".join(str(rng.getrandbits(1)) for _ in range(12)) for _ in range(rounds)]
    (work / "stimulus.mem").write_text("".join(word[::-1] + "\n" for word in stimulus))
    write_testbench(work / "scan_shift_tb.sv", level, modules[level]["ports"], ordered, launching,
                    steps, rounds, longest, rng)

    # Compile and run
    if args.simulator == "icarus":
        compile_command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
                           str(work / "scan_shift_tb.sv"), str(work / "cell_models.v"),
                           *map(str, netlists), *map(str, model_files)]
        simulate_command = ["vvp", "-n", "scan_shift.vvp"]
        failure = r"^(ERROR|Error|VVP error)|Unable to open"
    else:
        # Verilation itself runs on one thread. Verilator 5.046 can stop in
        # V3TSP ("No unmarked edges found in tour") when a model with more
        # than one thread is verilated by more than one job (Verilator issue
        # 7194, open); -j sets both the verilation and the build jobs
        # (Verilator manual, verilator Arguments: -j, --verilate-jobs,
        # --build-jobs). The C++ build and the simulation keep --jobs.
        compile_command = ["verilator", "--binary", "--timing", "--verilate-jobs", "1",
                           "--build-jobs", str(args.jobs),
                           "--threads", str(args.jobs), "--top-module", "scan_shift_tb",
                           "--timescale", "1ps/1ps", "--x-initial", "unique",
                           "-Wno-fatal", "-Wno-lint", "-Wno-style",
                           # The routed top's testbench makes one C++ file of 45.5 MB.
                           # Optimized, its compiler reached 29.8 GB without finishing
                           # (-Os, 48 minutes) or 11.6 GB before it was stopped (-O1);
                           # unoptimized in 24 groups, the build took 17 minutes.
                           "--output-split", "20000", "--output-split-cfuncs", "2000",
                           "--output-groups", "24",
                           "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                           "-Mdir", str(work / "verilator"), "-o", "scan_shift",
                           str(work / "scan_shift_tb.sv"), str(work / "cell_models.v"), *map(str, netlists)]
        # Every flop starts at a random value in place of X. A seed of zero
        # would ask Verilator for a seed of its own, so the seed is offset.
        simulate_command = [str(work / "verilator" / "scan_shift"), "+verilator+rand+reset+2",
                            f"+verilator+seed+{args.seed + 1}"]
        failure = r"^%Error|Unable to open"
    (work / "scan_shift.vvp").unlink(missing_ok=True)
    (work / "verilator" / "scan_shift").unlink(missing_ok=True)
    code, _ = run_tool(compile_command, work / "compile.log", work, args.timeout)
    if code != 0:
        raise SimError(f"{compile_command[0]} failed, see {work / 'compile.log'}")
    compiled = time.time()
    (work / "scan_shift.out").unlink(missing_ok=True)
    code, log_text = run_tool(simulate_command, work / "simulation.log", work, args.timeout)
    if code != 0 or re.search(failure, log_text, re.M):
        raise SimError(f"{Path(simulate_command[0]).name} failed, see {work / 'simulation.log'}")
    finished = time.time()

    results = read_results(work / "scan_shift.out", len(ordered))
    rows, problems = analyse(level, definition, bits, latches, stimulus, results, steps, longest)

    print(f"{level}: {len(netlists)} netlist(s), {len(ordered)} chain flops, {rounds} rounds "
          f"of {LEVELS[level]['edges']} clk edges, seed {args.seed}, {args.simulator}")
    print(f"compile {compiled - start:.0f} s, simulation {finished - compiled:.0f} s")
    print("chain  length  loaded  captured  clocked  latches  flushed  X")
    for chain, row in sorted(rows.items()):
        latch_count = len(latches.get(chain, []))
        print(f"{chain:5d}  {row['length']:6d}  {row['loaded']:6d}  {row['captured']:8d}  "
              f"{row['clocked']:7d}  {row['latches']:3d}/{latch_count:<3d}  "
              f"{row['flushed']:4d}/{row['flush_bits']:<4d}  {row['x']}")
    for problem in problems[:40]:
        print(f"  {problem}")
    if problems:
        print(f"SCAN FAIL {len(problems)} problems")
        return 1
    print(f"SCAN PASS {len(rows)} chains")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Gate-level scan shift and capture simulation.")
    parser.add_argument("chains", help="chain definition file of the tile or the top")
    parser.add_argument("netlist", help="netlist (.v) or database (.odb) of the same level")
    parser.add_argument("--tile-chains", help="tile chain file, for the top")
    parser.add_argument("--tile-netlist", help="tile netlist or database, for the top")
    parser.add_argument("--work", default="build/scan/sim", help="folder for generated files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flush-rounds", type=int, help="rounds after the unload, default a chain length")
    parser.add_argument("--timeout", type=int, default=8 * 3600,
                        help="limit of the compile and of the simulation, seconds")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--jobs", type=int, choices=range(1, 5), default=4, metavar="{1..4}",
                        help="Verilator C++ build jobs and simulation threads (verilation runs on one)")
    args = parser.parse_args()
    try:
        return run(args)
    except SimError as error:
        print(f"SCAN FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
