#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, read_lef  # noqa: E402

# UNITS
# Every solver endpoint outside its three named units counts as the solver's control, and every
# endpoint outside the named units as the strip units, output flops and ports.
NAMED = ["u_covariance", "u_solver.u_lane", "u_solver.u_recip", "u_beamformer", "u_solver",
         "u_transform", "u_solver.u_regfile"]
REST = "other"
LABELS = {"u_solver": "u_solver (control)", REST: "strip units, output flops, ports"}
MARGIN_PS = 20.0
SUMMARY_KEYS = {"layout", "grade", "failing_endpoints"}


class Fault(Exception):
    pass


def member(endpoint):
    """First level of the endpoint's instance prefix, and the second within the solver."""
    if "/" not in endpoint:
        return "ports"
    levels = endpoint.rsplit("/", 1)[0].split(".")[:-1]
    if not levels:
        return "top"
    return ".".join(levels[:2]) if levels[0] == "u_solver" and len(levels) > 1 else levels[0]


def unit(name):
    if name in NAMED:
        return name
    return "u_solver" if name.startswith("u_solver.") else REST


# TABLES
def read_endpoints(path):
    if not Path(path).is_file():
        raise Fault(f"no file {path}")
    text = Path(path).read_text()
    if not text.endswith("\n"):
        raise Fault(f"{path} ends inside a line")
    summary, slacks, header = {}, {}, False
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("# "):
            words = line[2:].split()
            if not words or words[0] not in SUMMARY_KEYS or words[0] in summary:
                raise Fault(f"{where}: unknown summary line")
            summary[words[0]] = words[1:]
            continue
        if not header:
            if line != "endpoint\tslack_ps":
                raise Fault(f"{where}: column header missing or changed")
            header = True
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 2 or fields[0] in slacks:
                raise ValueError
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            raise Fault(f"{where}: unreadable row")
    if set(summary) != SUMMARY_KEYS or not header:
        raise Fault(f"{path}: summary or column header missing")
    if not slacks:
        raise Fault(f"{path}: no endpoint")
    try:
        failing = summary["failing_endpoints"]
        summary["failing"] = int(failing[0])
        summary["worst_ps"] = float(failing[failing.index("worst_ps") + 1])
        summary["period_ps"] = float(summary["grade"][summary["grade"].index("period_ps") + 1])
    except (ValueError, IndexError) as error:
        raise Fault(f"{path}: summary unreadable ({error})")
    if sum(slack < 0 for slack in slacks.values()) != summary["failing"]:
        raise Fault(f"{path}: the timer counts {summary['failing']} failing endpoints, the table holds "
                    f"{sum(slack < 0 for slack in slacks.values())}")
    if abs(min(slacks.values()) - summary["worst_ps"]) > 0.01:
        raise Fault(f"{path}: worst row differs from the timer's worst slack")
    return summary, slacks


def check_coverage(netlist, slacks):
    """Every register, clock gate, macro and output port of the netlist must end a timed path."""
    timed = {endpoint.rsplit("/", 1)[0] for endpoint in slacks if "/" in endpoint}
    ports = {endpoint for endpoint in slacks if "/" not in endpoint}
    missing = sorted(name for name in netlist.cells if netlist.is_sequential(name) and name not in timed)
    missing += sorted(port for port, direction in netlist.ports.items()
                      if direction == "OUTPUT" and port not in ports)
    unknown = sorted(name for name in timed if name not in netlist.cells)
    unknown += sorted(port for port in ports if port not in netlist.ports)
    faults = []
    if missing:
        faults.append(f"{len(missing)} registers, macros or output ports end no timed path, such as {missing[0]}")
    if unknown:
        faults.append(f"{len(unknown)} endpoints are not in the netlist, such as {unknown[0]}")
    return faults


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        summary, slacks = read_endpoints(args.endpoints)
        if not Path(args.netlist).is_file():
            raise Fault(f"no file {args.netlist}")
        faults = check_coverage(Netlist(args.netlist, read_lef(args.lef)), slacks)
    except (Fault, OSError, ValueError) as fault:
        print(f"UNIT FAIL: {fault}")
        sys.exit(1)

    units, members = {}, {}
    for endpoint, slack in slacks.items():
        for table, key in ((units, unit(member(endpoint))), (members, member(endpoint))):
            worst, under, count = table.get(key, (slack, 0, 0))
            table[key] = (min(worst, slack), under + (slack < MARGIN_PS), count + 1)
    for name in NAMED + [REST]:
        if name not in units:
            faults.append(f"no endpoint in {LABELS.get(name, name)}")

    lines = [f"Layout: {' '.join(summary['layout'])}", f"Netlist: {args.netlist}",
             f"Grade {summary['grade'][0]}, period {summary['period_ps']:.2f} ps, {len(slacks)} endpoints, "
             f"worst {summary['worst_ps']:+.1f} ps", "",
             "BY UNIT", "",
             f"{'unit':<34}{'endpoints':>10}{'worst ps':>10}{f'< {MARGIN_PS:.0f} ps':>9}"]
    for name in sorted(units, key=lambda key: units[key][0]):
        worst, under, count = units[name]
        lines.append(f"{LABELS.get(name, name):<34}{count:>10}{worst:>+10.1f}{under:>9}")
    lines += ["", "SOLVER CONTROL AND THE REST BY INSTANCE", "",
              f"{'instance':<34}{'endpoints':>10}{'worst ps':>10}{f'< {MARGIN_PS:.0f} ps':>9}"]
    for name in sorted(members, key=lambda key: members[key][0]):
        if unit(name) in ("u_solver", REST):
            worst, under, count = members[name]
            lines.append(f"{name:<34}{count:>10}{worst:>+10.1f}{under:>9}")
    lines += [""] + [f"UNIT FAIL: {fault}" for fault in faults]
    lines.append("UNIT FAIL" if faults else "UNIT PASS")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
