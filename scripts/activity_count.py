#!/usr/bin/env python3
# ============================================================================
# activity_count.py    SRAM energy and clock gate tables from a run
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BANKS = 8

ACCESSES = {
    "read":  "A_MEN & !A_WEN & A_REN",
    "write": "A_MEN & A_WEN & !A_REN",
    "both":  "A_MEN & A_WEN & A_REN",
}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise Failure("Liberty value not parsed: unbalanced braces")


def groups(text, pattern):
    return [group_body(text, match.end() - 1) for match in re.finditer(pattern + r"\s*\{", text)]


def energy_unit_pj(text):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(pf|ff)\s*\)", text, re.I)
    voltage = re.search(r'voltage_unit\s*:\s*"([0-9.eE+-]+)\s*(m?V)"', text)
    if not capacitance or not voltage:
        raise Failure("Liberty value not parsed: capacitive_load_unit or voltage_unit")
    farad_pf = float(capacitance.group(1)) * (1.0 if capacitance.group(2).lower() == "pf" else 1e-3)
    volt = float(voltage.group(1)) * (1.0 if voltage.group(2) == "V" else 1e-3)
    return farad_pf * volt * volt


def clock_energies(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"Liberty value not parsed: {path} cannot be read ({error.strerror})")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    unit = energy_unit_pj(text)

    cells = groups(text, r'\bcell\s*\(\s*"?' + CELL + r'"?\s*\)')
    if len(cells) != 1:
        raise Failure(f"Liberty value not parsed: {len(cells)} cell groups {CELL}")
    pins = groups(cells[0], r'\bpin\s*\(\s*"?A_CLK"?\s*\)')
    if len(pins) != 1:
        raise Failure(f"Liberty value not parsed: {len(pins)} pin groups A_CLK")

    found = {name: [] for name in ACCESSES}
    for body in groups(pins[0], r"\binternal_power\s*\(\s*\)"):
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', body)
        if not when:
            continue
        literals = set(re.sub(r"\s+", "", when.group(1)).split("&"))
        for name, wanted in ACCESSES.items():
            if literals != set(wanted.replace(" ", "").split("&")):
                continue
            rise = groups(body, r"\brise_power\s*\(\s*\"?\w*\"?\s*\)")
            values = re.fullmatch(r'\s*values\s*\(\s*"?\s*([0-9.eE+-]+)\s*"?\s*\)\s*;\s*', rise[0]) if len(rise) == 1 else None
            try:
                found[name].append(float(values.group(1)) * unit)
            except (AttributeError, ValueError):
                raise Failure(f"Liberty value not parsed: A_CLK rise_power for when \"{when.group(1)}\"")

    energies = {}
    for name, wanted in ACCESSES.items():
        if len(found[name]) != 1:
            raise Failure(f"Liberty value not parsed: {len(found[name])} A_CLK internal_power groups with when \"{wanted}\"")
        energies[name] = found[name][0]
    return energies


# ----------------------------------------------------------------------------
# Monitor lines
# ----------------------------------------------------------------------------

def read_log(path):
    clocks, sram, gates, macros, times = {}, {}, [], [], None
    for line in Path(path).read_text(errors="replace").splitlines():
        if not line.startswith("ACTIVITY "):
            continue
        fields = line.split()
        try:
            kind = fields[1]
            if kind == "CLOCK" and len(fields) == 4:
                clocks[fields[2]] = int(fields[3])
            elif kind == "TIME" and len(fields) == 4:
                times = (int(fields[2]), int(fields[3]))
            elif kind == "SRAM" and len(fields) == 10:
                bank = int(fields[2])
                sram[bank] = dict(zip(("edges", "reads", "writes", "both", "other", "standby", "bist"),
                                      map(int, fields[3:])))
            elif kind == "GATE" and len(fields) == 8:
                gates.append((fields[2], *map(int, fields[3:])))
            elif kind == "MACRO" and len(fields) == 3:
                macros.append(fields[2])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise Failure(f"unparsed monitor line: {line}")
    return clocks, sram, gates, macros, times


# Generate scopes sit before their instance with a dot, as synthesis names
# them, and every module boundary is a slash.
def netlist_name(path):
    parts = path.split(".")
    name = ""
    for index, part in enumerate(parts):
        if not re.fullmatch(r"(gen|u)_\w+(\[\d+\])?", part):
            raise Failure(f"hierarchy name not understood: {path}")
        name += part
        if index < len(parts) - 1:
            name += "." if part.startswith("gen_") else "/"
    return name


def netlist_cells(path):
    modules, body, current = {}, [], None
    text = Path(path).read_text()
    for line in text.splitlines():
        module = re.match(r"\s*module\s+(\\\S+|\w+)", line)
        if module:
            current, body = module.group(1).lstrip("\\"), []
            continue
        if current is None:
            continue
        if re.match(r"\s*endmodule", line):
            modules[current] = body
            current = None
            continue
        instance = re.match(r"\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", line)
        if instance and instance.group(1) not in ("module", "input", "output", "wire", "assign"):
            body.append((instance.group(1).lstrip("\\"), instance.group(2).lstrip("\\")))
    found = []

    def walk(module, prefix):
        for kind, name in modules.get(module, []):
            if kind in ("sg13g2_slgcp_1", CELL):
                found.append(prefix + name)
            elif kind in modules:
                walk(kind, prefix + name + "/")

    walk("sce", "")
    if not found:
        raise Failure(f"no sg13g2_slgcp_1 or {CELL} found under sce in {path}")
    return set(found)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def tabulate(arguments):
    energies = clock_energies(arguments.liberty)
    clocks, sram, gates, macros, times = read_log(arguments.log)
    design = json.load(open(arguments.design))
    periods = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}

    # Run length and clocks
    if times is None:
        raise Failure("no ACTIVITY TIME line in the log")
    run_ns = (times[1] - times[0]) / 1000.0
    if run_ns <= 0:
        raise Failure(f"simulated time {run_ns} ns")
    for port in ("clk_pix", "clk_host"):
        if port not in clocks:
            raise Failure(f"hierarchy name not found: no edge count for sce_tb.{port}")
        if clocks[port] == 0:
            raise Failure(f"clock {port} has zero rising edges")
        if abs(clocks[port] - run_ns / periods[port]) > 1.0:
            raise Failure(f"{port}: {clocks[port]} edges in {run_ns} ns do not fit the {periods[port]} ns of design.json")

    # Macros
    expected = {f"sce_tb.dut.gen_bank[{bank}].u_bank.{arguments.macro}": bank for bank in range(BANKS)}
    census = [name.removesuffix(".u_activity") for name in macros]
    for name in census:
        if name not in expected:
            raise Failure(f"{CELL} instance {name} is not one of the monitored paths")
    for name, bank in expected.items():
        if name not in census:
            raise Failure(f"hierarchy name not found: {name}")
        if bank not in sram:
            raise Failure(f"no SRAM counts for bank {bank}")
        counts = sram[bank]
        if counts["edges"] == 0:
            raise Failure(f"clock A_CLK of {name} has zero rising edges")
        if counts["edges"] != clocks["clk_pix"]:
            raise Failure(f"A_CLK of {name} has {counts['edges']} edges against {clocks['clk_pix']} of clk_pix")
        if counts["bist"]:
            raise Failure(f"{name}: {counts['bist']} edges with A_BIST_EN not low")
    if len(census) != BANKS:
        raise Failure(f"{len(census)} {CELL} instances, {BANKS} expected")

    rows, total_pj = [], 0.0
    for name, bank in sorted(expected.items(), key=lambda item: item[1]):
        counts = sram[bank]
        energy = (counts["reads"] * energies["read"] + counts["writes"] * energies["write"]
                  + counts["both"] * energies["both"])
        total_pj += energy
        rows.append((bank, netlist_name(name.removeprefix("sce_tb.dut.")), counts["edges"], counts["reads"],
                     counts["writes"], counts["both"], counts["other"], f"{energy:.1f}", f"{energy / run_ns:.4f}", name))
    rows.append(("total", "", *(sum(row[column] for row in rows) for column in range(2, 7)),
                 f"{total_pj:.1f}", f"{total_pj / run_ns:.4f}", ""))
    standby = sum(counts["standby"] for counts in sram.values())

    # Clock gates
    if not gates:
        raise Failure("no sg13g2_slgcp_1 instance reported by the monitor")
    gate_rows = []
    for path, edges, gated, passed, pix, host in gates:
        if not path.startswith("sce_tb.dut.") or not path.endswith(".u_activity"):
            raise Failure(f"clock gate outside the design: {path}")
        rtl = path.removesuffix(".u_activity")
        name = netlist_name(rtl.removeprefix("sce_tb.dut."))
        if edges == 0:
            raise Failure(f"clock of {name} has zero rising edges")
        if gated != passed:
            raise Failure(f"{name}: GCLK rose {gated} times, {passed} of them with CLK")
        if pix == edges and host == 0:
            clock = "clk_pix"
        elif host == edges and pix == 0:
            clock = "clk_host"
        else:
            raise Failure(f"{name}: {edges} CLK edges, {pix} with clk_pix and {host} with clk_host")
        gate_rows.append((name, clock, edges, passed, f"{100.0 * passed / edges:.3f}", rtl))
    gate_rows.sort(key=lambda row: natural(row[0]))
    if len({row[0] for row in gate_rows}) != len(gate_rows):
        raise Failure("two clock gates map to one netlist name")

    # Netlist names
    netlist_note = "netlist names not compared (no netlist given)"
    if arguments.netlist:
        names = netlist_cells(arguments.netlist)
        simulated = {row[0] for row in gate_rows} | {row[1] for row in rows[:-1]}
        missing = sorted(simulated - names, key=natural)
        extra = sorted(names - simulated, key=natural)
        if missing or extra:
            raise Failure(f"netlist names differ: {len(missing)} simulated cells not in {arguments.netlist} "
                          f"(first {missing[:1]}), {len(extra)} not simulated (first {extra[:1]})")
        netlist_note = (f"the {len(gate_rows)} gate and {len(rows) - 1} macro names equal the "
                        f"{len(names)} of {arguments.netlist}")

    # Files
    out = Path(arguments.out)
    with open(out / "sram.tsv", "w") as handle:
        handle.write("bank\tinstance\tclock_edges\treads\twrites\tboth\tother\tenergy_pj\tpower_mw\trtl_path\n")
        for row in rows:
            handle.write("\t".join(map(str, row)) + "\n")
    with open(out / "gates.tsv", "w") as handle:
        handle.write("gate\tclock\tclock_edges\topen_edges\topen_share_pct\trtl_path\n")
        for row in gate_rows:
            handle.write("\t".join(map(str, row)) + "\n")

    # Summary
    print(f"run: {arguments.log}")
    print(f"simulated time: {times[0] / 1000.0:.3f} ns to {times[1] / 1000.0:.3f} ns ({run_ns:.3f} ns)")
    for port in ("clk_pix", "clk_host"):
        print(f"{port}: {clocks[port]} rising edges ({run_ns / clocks[port]:.4f} ns per edge, design.json {periods[port]} ns)")
    print("A_CLK rise energies at typ_1p20V_25C: "
          + ", ".join(f"{name} {value:.4f} pJ" for name, value in energies.items()))
    print(f"{'bank':<6}{'edges':>10}{'reads':>10}{'writes':>10}{'both':>8}{'other':>8}{'energy pJ':>14}{'mW':>10}")
    for row in rows:
        print(f"{row[0]!s:<6}{row[2]:>10}{row[3]:>10}{row[4]:>10}{row[5]:>8}{row[6]:>8}{row[7]:>14}{row[8]:>10}")
    print(f"edges with A_MEN low and A_WEN or A_REN high (not in the energy): {standby}")
    shares = [float(row[4]) for row in gate_rows]
    bins = [("closed (0 %)", lambda s: s == 0.0), ("0-1 %", lambda s: 0.0 < s <= 1.0),
            ("1-10 %", lambda s: 1.0 < s <= 10.0), ("10-50 %", lambda s: 10.0 < s <= 50.0),
            ("50-90 %", lambda s: 50.0 < s <= 90.0), ("90-100 %", lambda s: 90.0 < s < 100.0),
            ("open (100 %)", lambda s: s == 100.0)]
    per_clock = {port: sum(1 for row in gate_rows if row[1] == port) for port in ("clk_pix", "clk_host")}
    print(f"clock gates: {len(gate_rows)} ({per_clock['clk_pix']} on clk_pix, {per_clock['clk_host']} on clk_host), "
          f"mean open share {sum(shares) / len(shares):.2f} %")
    print("open share: " + ", ".join(f"{label} {sum(1 for s in shares if test(s))}" for label, test in bins))
    print(netlist_note)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--log")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--macro", default="u_sram.u_macro")
    parser.add_argument("--netlist")
    parser.add_argument("--out")
    parser.add_argument("--energies-only", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.energies_only:
            for name, value in clock_energies(arguments.liberty).items():
                print(f"{name}\t{value:.6g}")
        else:
            tabulate(arguments)
    except Failure as failure:
        print(f"ACTIVITY COUNT FAILED: {failure}")
        return 1
    except OSError as error:
        print(f"ACTIVITY COUNT FAILED: {error.filename} cannot be read or written ({error.strerror})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
