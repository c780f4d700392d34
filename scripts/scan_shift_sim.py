#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist"""
import argparse
import collections
import pathlib
import random
import re
import subprocess
import sys

PERIOD = 10
CELL = re.compile(r"\w+_ASAP7_75t_\w+")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
SCAN_FLOP = re.compile(r"^\s*SDFH\w+_ASAP7_75t_\w+\s", re.M)


def fail(message):
    print(f"scan shift FAIL: {message}")
    sys.exit(1)


def modules(path):
    text = pathlib.Path(path).read_text()
    return dict(re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S))


def ports(body):
    found = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        msb = int(width[1:].split(":")[0]) if width else 0
        for name in names.split(","):
            found[name.strip()] = (direction, msb + 1)
    return found


def break_flop(path, flop, work):
    # Tie the flop's scan input low in a copy of the netlist
    text = pathlib.Path(path).read_text()
    match = re.search(r"^\s*SDFH\w+\s+\\?%s\s*\((.*?)\);" % re.escape(flop), text, re.M | re.S)
    if not match:
        return None
    pins, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", match.group(1))
    if count != 1:
        fail(f"no scan input on {flop}")
    copy = work / f"broken_{pathlib.Path(path).name}"
    copy.write_text(text[:match.start(1)] + pins + text[match.end(1):])
    return copy


def cell_models(liberty, cells_used, defined, work):
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {lib};" for lib in liberty)
    models = work / "cells.v"
    subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], check=True)
    text = models.read_text()
    # A flop's output changes a step after the edge, so that flops deep in the clock tree
    # still sample the value from before the edge.
    text = re.sub(r"(always @\(posedge \w+\)\s+\w+ <= )", r"\1#1 ", text)
    # Read_liberty leaves the clock gates out.
    for cell in sorted(c for c in cells_used if c.startswith("ICG") and c not in defined):
        text += (f"\nmodule {cell}(input CLK, input ENA, input SE, output GCLK);\n"
                 "  reg enable;\n"
                 "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                 "  assign GCLK = CLK & enable;\nendmodule\n")
    models.write_text(text)
    missing = sorted(cells_used - defined - set(re.findall(r"^module\s+(\w+)", text, re.M)))
    if missing:
        fail(f"no model of {', '.join(missing)}")
    return models


def bench(top, found, chains, cycles, work):
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    for name, (direction, width) in found.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines += [f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];",
              "  integer cycle, handle;",
              f"  {top} dut ({', '.join(f'.{name}({name})' for name in found)});",
              "  initial begin"]
    for name, (direction, width) in found.items():
        if direction == "input" and name not in ("clk", "scan_en", "scan_in"):
            lines.append(f"    {name} = 0;")
    lines += ["    clk = 0;", "    scan_en = 1;",
              f'    $readmemb("{work}/pattern.txt", pattern);',
              f'    handle = $fopen("{work}/scan_out.txt", "w");',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];",
              f"      #{PERIOD // 2} clk = 1;",
              f"      #{PERIOD // 2} clk = 0;",
              '      $fwrite(handle, "%b\\n", scan_out);',
              "    end",
              "    $fclose(handle);",
              "    $finish;",
              "  end",
              "endmodule"]
    path = work / "scan_bench.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="fmb_tile")
    parser.add_argument("--work", default="build/tile/scan")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--module", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--model", action="append", default=[], metavar="FILE",
                        help="behavioural model of a macro")
    parser.add_argument("--break-flop", metavar="INSTANCE",
                        help="tie this flop's scan input low in a copy of its netlist")
    parser.add_argument("--max-chain", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist] + args.module + args.model:
        if not pathlib.Path(path).is_file():
            fail(f"missing {path}")

    # Broken chain
    netlists = [args.netlist] + args.module
    if args.break_flop:
        for index, path in enumerate(netlists):
            copy = break_flop(path, args.break_flop, work)
            if copy:
                print(f"scan input of {args.break_flop} tied low in {copy}")
                netlists[index] = str(copy)
                break
        else:
            fail(f"no scan flop {args.break_flop}")

    # Design hierarchy
    design = {}
    for path in netlists:
        design.update(modules(path))
    if args.top not in design:
        fail(f"no module {args.top} in {args.netlist}")
    defined = set()
    for path in args.model:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M))

    flops = {}
    instances = collections.Counter()
    cells_used = set()

    def visit(name, count):
        body = design[name]
        flops[name] = len(SCAN_FLOP.findall(body))
        instances[name] += count
        for kind, number in collections.Counter(kind for kind, _ in INSTANCE.findall(body)).items():
            if CELL.fullmatch(kind):
                cells_used.add(kind)
            elif kind in design:
                visit(kind, count * number)
            elif kind not in defined:
                fail(f"no netlist or model of {kind} in {name}")

    visit(args.top, 1)
    total_flops = sum(flops[name] * instances[name] for name in flops)
    if total_flops == 0:
        fail("the netlist has no scan flops")
    if len(flops) > 1:
        print("scan flops: " + ", ".join(
            f"{instances[name]} x {flops[name]} in {name}" if instances[name] > 1 else f"{flops[name]} in {name}"
            for name in flops))

    found = ports(design[args.top])
    if "scan_in" not in found or "scan_out" not in found:
        fail("the netlist has no scan_in or scan_out port")
    chains = found["scan_in"][1]

    # Chains shift together, long enough for the longest chain allowed.
    cycles = min(total_flops, args.max_chain) + 64
    draw = random.Random(args.seed)
    pattern = [[draw.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    (work / "pattern.txt").write_text(
        "".join("".join(str(bit) for bit in reversed(word)) + "\n" for word in pattern))

    cell_library = cell_models(args.liberty, cells_used, defined, work)
    testbench = bench(args.top, found, chains, cycles, work)
    binary = work / "scan_bench.vvp"
    (work / "scan_out.txt").unlink(missing_ok=True)
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_bench",
                               str(testbench), str(cell_library), *args.model, *netlists])
    if compiled.returncode != 0:
        fail("the bench does not compile")
    simulated = subprocess.run(["vvp", "-n", str(binary)], stdout=subprocess.DEVNULL)
    if simulated.returncode != 0 or not (work / "scan_out.txt").is_file():
        fail("the simulation did not finish")
    out = [line.strip()[::-1] for line in (work / "scan_out.txt").read_text().split()]
    if len(out) != cycles:
        fail(f"{len(out)} of {cycles} cycles simulated")

    # The output is read after each edge, so a chain of n flops gives out[t] = in[t - n + 1],
    # inverted for odd n because the scan flop has only QN. The search stops 32 cycles short of
    # the run, so that a length is accepted only on more than 32 matching bits and never by chance.
    failures = 0
    total = 0
    for chain in range(chains):
        sent = [word[chain] for word in pattern]
        seen = [word[chain] for word in out]
        length = None
        for n in range(1, cycles - 32):
            expected = [str(bit ^ (n % 2)) for bit in sent[:cycles - n + 1]]
            if seen[n - 1:] == expected:
                length = n
                break
        if length is None:
            print(f"scan chain {chain}: the pattern does not come out (last bits {''.join(seen[-16:])})")
            failures += 1
            continue
        total += length
        status = "intact" if length <= args.max_chain else f"intact, but over {args.max_chain} flops"
        failures += length > args.max_chain
        print(f"scan chain {chain}: {length} flops, pattern {status}")
    if failures == 0 and total != total_flops:
        print(f"the chains hold {total} of the netlist's {total_flops} scan flops")
        failures += 1
    print(f"scan shift {'PASS' if failures == 0 else 'FAIL'}: {chains} chains, {total_flops} scan flops, {cycles} cycles")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
