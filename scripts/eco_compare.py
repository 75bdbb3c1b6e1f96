#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_compare.py
# Cuts and judges the register-by-register comparison of two netlists
# ----------------------------------------------------------------------
"""Shows that two synthesized netlists differ exactly at declared registers.

The equivalence checker names only the first difference it finds, so the
comparison runs in two parts. In the rest, the data input of every declared
register is cut from its logic in both netlists and driven from a new input
port of the same name, and the two must then be equal at every compare
point. For each declared register, the others are cut in the same way, and
the two must then differ, at that register first.

Usage:
  eco_compare.py cut NETLIST.v DECLARED.txt KEPT COPY.v
      writes COPY.v with the data inputs of the declared registers cut, all
      but KEPT, a declared name or '-' for none
  eco_compare.py judge DECLARED.txt REST_DIR REGISTER_DIR...
      judges the checker's report.json and exit_code in each folder, the
      register folders in the order of the declared list
Exit 0 when the difference is the declared one, 1 otherwise, also when a
file is missing or cannot be read.
"""

import json
import re
import sys

MAPPING_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def declared_registers(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names or len(set(names)) != len(names):
        raise ValueError("%s declares no register or one twice" % path)
    return names


def register_of(point):
    """u_a.b[4]$_DFF_P_:data -> u_a.b[4]; the point itself if it is no register input"""
    name, _, pin = point.rpartition(":")
    if not name or pin != "data":
        return point
    return MAPPING_SUFFIX.sub("", name)


def cut_port(index):
    return "eco_cut_%d" % index


def cut(netlist, declared_path, kept, copy):
    names = declared_registers(declared_path)
    if kept != "-" and kept not in names:
        raise ValueError("%s is not declared" % kept)
    text = open(netlist).read()
    header = re.search(r"^module\s+(\w+)\s*\(", text, re.M)
    if header is None:
        raise ValueError("%s holds no module" % netlist)
    ports = []
    for index, name in enumerate(names):
        if name == kept:
            continue
        # The register is an instance whose escaped name is the register's
        # name with its mapping suffix; its data input is pin D.
        pattern = re.compile(r"(\\%s(?:\$_[A-Z0-9_]+_)?\s*\((?:[^;]*?))\.D\(([^()]*)\)" % re.escape(name), re.S)
        found = pattern.findall(text)
        if len(found) != 1:
            raise ValueError("%s: %d registers named %s" % (netlist, len(found), name))
        text = pattern.sub(lambda m: "%s.D(%s)" % (m.group(1), cut_port(index)), text, count=1)
        ports.append(cut_port(index))
    if ports:
        end = header.end()
        text = text[:end] + " ".join(port + "," for port in ports) + " " + text[end:]
        declaration = text.index(";", end) + 1
        text = text[:declaration] + "".join("\n  input %s;" % port for port in ports) + text[declaration:]
    with open(copy, "w") as handle:
        handle.write(text)
    print("eco_compare: %s written with %d register inputs cut" % (copy, len(ports)))
    return 0


def read_run(folder):
    with open(folder + "/exit_code") as handle:
        code = int(handle.read().strip())
    with open(folder + "/report.json") as handle:
        report = json.load(handle)
    return code, report


def completeness(report, label):
    """Problems that make a verdict say less than it seems to"""
    problems = []
    comparison = report["comparison"]
    compared = comparison["compare_points_compared"]
    comparable = comparison["compare_points_comparable"]
    if compared != comparable:
        problems.append("%s: %d compare points were not compared" % (label, comparable - compared))
    for design in report["designs"]:
        for key in ("one_sided", "open", "broken"):
            if design["compare_points"].get(key):
                problems.append("%s: %d %s points in the %s netlist"
                                % (label, design["compare_points"][key], key.replace("_", "-"), design["role"]))
    return problems, compared


def judge(declared_path, rest, register_dirs):
    names = declared_registers(declared_path)
    if len(register_dirs) != len(names):
        raise ValueError("%d register folders for %d declared registers" % (len(register_dirs), len(names)))
    failures = []

    code, report = read_run(rest)
    problems, compared = completeness(report, "rest")
    failures += problems
    print("rest: %s, exit code %d, %d compare points with %d register inputs cut"
          % (report.get("verdict"), code, compared, len(names)))
    if code != 0 or report.get("verdict") != "EQUIVALENT":
        if code == 1:
            for difference in report["comparison"]["differences"]:
                failures.append("%s differs and is not declared" % register_of(difference["golden"]))
        else:
            failures.append("rest: the checker gave no answer (exit %d): %s" % (code, report.get("why")))

    for name, folder in zip(names, register_dirs):
        code, report = read_run(folder)
        problems, _ = completeness(report, name)
        failures += problems
        differences = [register_of(d["golden"]) for d in report["comparison"].get("differences", [])]
        print("%s: %s, exit code %d, first difference %s"
              % (name, report.get("verdict"), code, ", ".join(differences) or "none"))
        if code == 0:
            failures.append("%s is declared and does not differ" % name)
        elif code != 1:
            failures.append("%s: the checker gave no answer (exit %d): %s" % (name, code, report.get("why")))
        elif name not in differences:
            failures.append("%s is declared, and %s differs" % (name, ", ".join(differences)))

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("PASS the netlists differ at the %d declared registers and are equal at every other of %d compare points"
          % (len(names), compared))
    return 0


def main(arguments):
    try:
        if len(arguments) == 5 and arguments[0] == "cut":
            return cut(*arguments[1:])
        if len(arguments) >= 3 and arguments[0] == "judge":
            return judge(arguments[1], arguments[2], arguments[3:])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL the comparison could not be made or read: %s" % error)
        return 1
    print(__doc__)
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
