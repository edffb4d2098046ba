#!/usr/bin/env python3
"""Sign-off's slack at the data pins of chosen registers, in every mode and at every corner, and at
chosen output ports in functional mode.

Reads the endpoint table (sta.tsv, rows 'slack max setup' and 'slack min hold') of each mode and
corner of a sign-off run, BUILD/signoff/LEVEL/timing/MODE/CORNER/sta.tsv, and prints, in
reStructuredText, the worst setup and hold slack at each register's data pin with the start of that
path. A missing table, or a register whose data pin has no setup or no hold row in a mode and
corner, stops the script: every pin named must be timed. Each port given with --port gets the
worst setup ('max setup' or 'max output setup') and hold ('min output hold') of each start in
functional mode; a port with no setup row, or with no start that has a hold row, stops the script.
"""
import argparse
import os
import sys


class TableError(Exception):
    pass


def read_table(path, pins):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    worst = {}
    ended = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack" or len(fields) < 7:
            continue
        kind = (fields[1], fields[2])
        if kind not in (("max", "setup"), ("min", "hold")) or fields[5] not in pins:
            continue
        check = "setup" if kind[0] == "max" else "hold"
        slack = float(fields[4])
        key = (fields[5], check)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, fields[6])
    if not ended:
        raise TableError(f"{path} has no end line")
    for pin in pins:
        for check in ("setup", "hold"):
            if (pin, check) not in worst:
                raise TableError(f"{path} times no {check} at {pin}")
    return worst


def read_port_table(path, ports):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    worst = {}
    ended = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack" or len(fields) < 7 or fields[5] not in ports:
            continue
        kind = (fields[1], fields[2])
        if kind in (("max", "setup"), ("max", "output setup")):
            check = "setup"
        elif kind == ("min", "output hold"):
            check = "hold"
        else:
            continue
        key = (fields[5], fields[6], check)
        slack = float(fields[4])
        if key not in worst or slack < worst[key]:
            worst[key] = slack
    if not ended:
        raise TableError(f"{path} has no end line")
    for port in ports:
        if not any(key[0] == port and key[2] == "setup" for key in worst):
            raise TableError(f"{path} times no setup at {port}")
        if not any(key[0] == port and key[2] == "hold" for key in worst):
            raise TableError(f"{path} times no hold at {port}")
    return worst


def corner_order(name):
    """Slow, typical, fast: SS, TT, FF on ASAP7 and slow_, typ_, fast_ on IHP."""
    for index, prefix in enumerate(("SS", "TT", "FF", "slow", "typ", "fast")):
        if name.startswith(prefix):
            return index % 3, name
    return 3, name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off run folder, holding LEVEL/timing/")
    parser.add_argument("--run-name", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--port", action="append", default=[], help="an output port, timed in functional mode")
    parser.add_argument("registers", nargs="+", help="register instance names, whose D pin is read")
    arguments = parser.parse_args()
    pins = [f"{register}/D" for register in arguments.registers]
    timing = os.path.join(arguments.run, arguments.level, "timing")
    scale, unit, digits = (1000, "ps", 1) if "asap7" in arguments.level else (1, "ns", 3)

    rows = []
    try:
        for mode in ("func", "shift"):
            folder = os.path.join(timing, mode)
            if not os.path.isdir(folder):
                raise TableError(f"{folder} is missing")
            corners = sorted(os.listdir(folder), key=corner_order)
            if not corners:
                raise TableError(f"{folder} holds no corner")
            tables = {corner: read_table(os.path.join(folder, corner, "sta.tsv"), pins) for corner in corners}
            for pin in pins:
                setups = [tables[corner][pin, "setup"] for corner in corners]
                holds = [tables[corner][pin, "hold"] for corner in corners]
                worst_setup = min(setups)
                worst_hold = min(holds)
                rows.append((mode, pin, " / ".join(f"{slack * scale:+.{digits}f}" for slack, _ in setups),
                             " / ".join(f"{slack * scale:+.{digits}f}" for slack, _ in holds),
                             worst_setup[1], worst_hold[1], corners))
        port_rows = []
        if arguments.port:
            folder = os.path.join(timing, "func")
            corners = sorted(os.listdir(folder), key=corner_order)
            tables = {corner: read_port_table(os.path.join(folder, corner, "sta.tsv"), arguments.port)
                      for corner in corners}
            for port in arguments.port:
                starts = sorted({key[1] for table in tables.values() for key in table if key[0] == port})
                for start in starts:
                    figures = []
                    for check in ("setup", "hold"):
                        slacks = [tables[corner].get((port, start, check)) for corner in corners]
                        if all(slack is None for slack in slacks):
                            figures.append("not timed")
                        elif any(slack is None for slack in slacks):
                            raise TableError(f"{port} from {start} has {check} at some corners only")
                        else:
                            figures.append(" / ".join(f"{slack * scale:+.{digits}f}" for slack in slacks))
                    port_rows.append((port, start, figures[0], figures[1], corners))
    except (TableError, OSError, ValueError) as error:
        print(f"new paths: {error}", file=sys.stderr)
        sys.exit(1)

    print(f".. Generated by scripts/new_paths.py from sign-off run {arguments.run_name}. Do not edit.")
    print()
    print(f".. list-table:: Sign-off's slack at the data pins of ``{arguments.level}``, in {unit}, "
          f"corners {' / '.join(rows[0][6])} ({arguments.run_name})")
    print("   :header-rows: 1")
    print()
    print("   * - mode\n     - data pin\n     - setup\n     - worst setup from\n     - hold\n     - worst hold from")
    for mode, pin, setups, holds, setup_start, hold_start, _ in rows:
        print(f"   * - {mode}\n     - ``{pin}``\n     - {setups}\n     - ``{setup_start}``\n     - {holds}"
              f"\n     - ``{hold_start}``")
    if port_rows:
        print()
        print(f".. list-table:: Sign-off's slack at the output ports of ``{arguments.level}`` in functional mode, "
              f"by start, in {unit}, corners {' / '.join(port_rows[0][4])} ({arguments.run_name})")
        print("   :header-rows: 1")
        print()
        print("   * - port\n     - from\n     - setup\n     - hold")
        for port, start, setups, holds, _ in port_rows:
            print(f"   * - ``{port}``\n     - ``{start}``\n     - {setups}\n     - {holds}")


if __name__ == "__main__":
    main()
