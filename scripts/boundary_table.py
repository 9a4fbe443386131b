#!/usr/bin/env python3
import argparse
import re
import sys

HEAD = re.compile(r"boundary timing (view|flat) corner (\S+) check (setup|hold) mode (\S+)")
SPEF = re.compile(r"spef (\S+) unannotated (\d+) partial (\d+)")
VIEW = re.compile(r"view (\S+)")
ARRIVAL = re.compile(r"port_arrival (\S+) (-?\d+\.\d+) registers (\d+) sdc (-?\d+\.\d+)")
PIN = re.compile(r"pin (\S+) (\S+) (in|out|-) (?:(-?\d+\.\d+) (-?\d+\.\d+|-) (\S+) (\S+)"
                 r"|(clock|unloaded|unconstrained|unconnected))")
COUNT = re.compile(r"pins (\S+) (\d+)")
END = re.compile(r"end (\d+) s")

# Both slacks are printed to 1 fs.
PIN_TOLERANCE = 0.002


class ReportError(Exception):
    pass


def read_report(path, timing, check):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    lines = text.splitlines()
    if not lines:
        raise ReportError(f"{path}: empty")

    report = {"path": path, "pins": {}, "counts": {}, "view": None}
    match = HEAD.fullmatch(lines[0])
    if not match:
        raise ReportError(f"{path}: first line not understood: {lines[0]}")
    report["timing"], report["corner"], report["check"], report["mode"] = match.groups()
    if report["timing"] != timing or report["check"] != check:
        raise ReportError(f"{path}: holds {report['timing']} {report['check']}, where {timing} {check} is expected")

    ended = False
    for number, line in enumerate(lines[1:], 2):
        if ended:
            raise ReportError(f"{path}:{number}: line after the end line: {line}")
        if match := SPEF.fullmatch(line):
            report["spef"], unannotated, partial = match.groups()
            if int(partial):
                raise ReportError(f"{path}: {partial} drivers are partly without parasitics")
        elif match := VIEW.fullmatch(line):
            report["view"] = match.group(1)
        elif match := ARRIVAL.fullmatch(line):
            clock, arrival, count, sdc = match.groups()
            report.setdefault("arrival", {})[clock] = (float(arrival), int(count), float(sdc))
        elif match := PIN.fullmatch(line):
            instance, pin, direction, slack, pin_slack, start, end, status = match.groups()
            if (instance, pin) in report["pins"]:
                raise ReportError(f"{path}:{number}: {instance}/{pin} listed twice")
            report["pins"][(instance, pin)] = {
                "direction": direction, "status": status or "timed",
                "slack": None if slack is None else float(slack),
                "pin_slack": None if pin_slack in (None, "-") else float(pin_slack),
                "path": None if slack is None else (start, end)}
        elif match := COUNT.fullmatch(line):
            report["counts"][match.group(1)] = int(match.group(2))
        elif END.fullmatch(line):
            ended = True
        else:
            raise ReportError(f"{path}:{number}: line not understood: {line}")
    if not ended:
        raise ReportError(f"{path}: no end line, so the report is cut short")
    for key in ("spef", "arrival"):
        if key not in report:
            raise ReportError(f"{path}: no {key} line")
    if timing == "view" and not report["view"]:
        raise ReportError(f"{path}: no view line")
    if not report["counts"]:
        raise ReportError(f"{path}: no slice instance")

    for instance, count in report["counts"].items():
        listed = sum(1 for key in report["pins"] if key[0] == instance)
        if listed != count:
            raise ReportError(f"{path}: {instance} has {count} pins but {listed} are listed")
    return report


def match_reports(view, flat):
    if view["corner"] != flat["corner"] or view["mode"] != flat["mode"]:
        raise ReportError(f"{view['path']} is {view['mode']} {view['corner']} but {flat['path']} is "
                          f"{flat['mode']} {flat['corner']}")
    if set(view["counts"]) != set(flat["counts"]):
        raise ReportError(f"{view['path']} has slices {sorted(view['counts'])} but {flat['path']} "
                          f"{sorted(flat['counts'])}")
    for clock in sorted(set(view["arrival"]) | set(flat["arrival"])):
        counts = [report["arrival"].get(clock, (0, 0, 0))[1] for report in (view, flat)]
        if counts[0] != counts[1]:
            raise ReportError(f"the {clock} port reference is the mean of {counts[0]} registers in {view['path']} "
                              f"but of {counts[1]} in {flat['path']}")
    only_view = sorted(set(view["pins"]) - set(flat["pins"]))
    only_flat = sorted(set(flat["pins"]) - set(view["pins"]))
    for only, present, absent in ((only_view, view, flat), (only_flat, flat, view)):
        if only:
            names = ", ".join(f"{instance}/{pin}" for instance, pin in only[:5])
            raise ReportError(f"{len(only)} pins are in {present['path']} and not in {absent['path']}, "
                              f"among them {names}")

    rows, view_only = [], []
    for key, pin in view["pins"].items():
        other = flat["pins"][key]
        if other["status"] != "unconnected" and pin["direction"] != other["direction"]:
            raise ReportError(f"{key[0]}/{key[1]} is an {pin['direction']}put in the view and an "
                              f"{other['direction']}put in the flat netlist")
        if other["slack"] is not None and pin["slack"] is None:
            raise ReportError(f"{key[0]}/{key[1]} has paths in {flat['path']} ({other['slack']:.3f} ps) "
                              f"but is {pin['status']} in {view['path']}")
        if pin["slack"] is not None and other["slack"] is None:
            view_only.append((key, pin, other))
            continue
        if pin["slack"] is None:
            continue
        rows.append({"instance": key[0], "pin": key[1], "direction": pin["direction"],
                     "view": pin["slack"], "flat": other["slack"], "difference": pin["slack"] - other["slack"],
                     "view_path": pin["path"], "flat_path": other["path"]})
    return rows, view_only


def path_text(found):
    return f"{found[0]} to {found[1]}" if found else ""


def write_rst(out, sections, sources):
    out.write(".. Written by scripts/boundary_table.py from " + ", ".join(sources) + ".\n\n")
    for title, rows in sections:
        out.write(f"{title}\n{'~' * len(title)}\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ["Pin", "View slack (ps)", "Flat slack (ps)", "View minus flat (ps)", "Worst flat path",
                  "Worst view path"]
        for number, cells in enumerate([header] + [
                [f"``{row['pin']}``", f"{row['view']:.1f}", f"{row['flat']:.1f}", f"{row['difference']:+.2f}",
                 path_text(row["flat_path"]), path_text(row["view_path"])] for row in rows]):
            out.write("\n".join(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip()
                                for index, cell in enumerate(cells)) + "\n")
        out.write("\n")


def write_csv(out, sections):
    import csv
    writer = csv.writer(out)
    writer.writerow(["check", "instance", "direction", "pin", "view_ps", "flat_ps", "difference_ps",
                     "flat_path", "view_path"])
    for title, rows in sections:
        for row in rows:
            writer.writerow([row["check"], row["instance"], row["direction"], row["pin"], f"{row['view']:.3f}",
                             f"{row['flat']:.3f}", f"{row['difference']:.3f}", path_text(row["flat_path"]),
                             path_text(row["view_path"])])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", nargs=2, metavar=("VIEW", "FLAT"), help="setup reports of both runs")
    parser.add_argument("--hold", nargs=2, metavar=("VIEW", "FLAT"), help="hold reports of both runs")
    parser.add_argument("--rows", type=int, default=20, help="pins a slice and direction")
    parser.add_argument("--out", required=True, help="table, .rst or .csv")
    parser.add_argument("--worst", type=int, default=5, help="rows printed a slice and direction")
    args = parser.parse_args()
    if not args.setup and not args.hold:
        raise ReportError("no reports given")

    sections, summary, sources = [], [], []
    for check in ("setup", "hold"):
        pair = getattr(args, check)
        if not pair:
            continue
        view = read_report(pair[0], "view", check)
        flat = read_report(pair[1], "flat", check)
        sources += pair
        rows, view_only = match_reports(view, flat)
        print(f"{check} at {view['corner']}: view {view['view']}")
        for clock, (arrival, count, sdc) in sorted(view["arrival"].items()):
            other = flat["arrival"][clock]
            print(f"  {clock} port reference, mean of the top's {count} registers: {arrival:.2f} ps in the view, "
                  f"{other[0]:.2f} ps flat (the SDC's own figure {sdc:.2f} and {other[2]:.2f} ps)")
        for report in (view, flat):
            timed = [pin for pin in report["pins"].values() if pin["slack"] is not None]
            kinder = [pin for pin in timed if pin["pin_slack"] is None or pin["pin_slack"] > pin["slack"] + PIN_TOLERANCE]
            harsher = [pin for pin in timed if pin["pin_slack"] is not None
                       and pin["pin_slack"] < pin["slack"] - PIN_TOLERANCE]
            print(f"  {report['timing']}: {len(timed)} pins timed, the pin slack property reads kinder than the "
                  f"worst path at {len(kinder)} and harsher at {len(harsher)} (the table takes the path)")
        for key, pin, other in view_only:
            print(f"  {key[0]}/{key[1]} {pin['direction']}: {pin['slack']:.1f} ps in the view, "
                  f"{other['status']} in the flat run")
        for instance in view["counts"]:
            for direction in ("in", "out"):
                chosen = [row for row in rows if row["instance"] == instance and row["direction"] == direction]
                every = [row["difference"] for row in chosen if row["difference"] > 0]
                every_count = len(chosen)
                chosen.sort(key=lambda row: (min(row["view"], row["flat"]), row["pin"]))
                chosen = chosen[:args.rows]
                for row in chosen:
                    row["check"] = check
                kinder = [row["difference"] for row in chosen if row["difference"] > 0]
                title = f"{instance} {'into' if direction == 'in' else 'out of'} the slice, {check} at {view['corner']}"
                sections.append((title, chosen))
                summary.append((instance, direction, f"{check} {view['corner']}", len(chosen), kinder,
                                every_count, every))
                print(f"  {title}: worst {min(args.worst, len(chosen))} of {len(chosen)}")
                for row in chosen[:args.worst]:
                    print(f"    {row['pin']:<20} view {row['view']:8.1f}  flat {row['flat']:8.1f}  "
                          f"difference {row['difference']:+7.2f}  {path_text(row['flat_path'])}")
                if not chosen:
                    raise ReportError(f"{instance} has no timed {direction}put pin for {check}")

    with open(args.out, "w", newline="") as out:
        if args.out.endswith(".csv"):
            write_csv(out, sections)
        else:
            write_rst(out, sections, sources)

    print()
    print(f"{'slice':<9} {'direction':<9} {'check':<9} {'kinder in view':>15} {'largest (ps)':>12} "
          f"{'all pins kinder':>16} {'largest (ps)':>12}")
    for instance, direction, check, count, kinder, every_count, every in summary:
        shown = [f"{max(values):+.2f}" if values else "-" for values in (kinder, every)]
        print(f"{instance:<9} {direction:<9} {check:<9} {f'{len(kinder)} of {count}':>15} {shown[0]:>12} "
              f"{f'{len(every)} of {every_count}':>16} {shown[1]:>12}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
