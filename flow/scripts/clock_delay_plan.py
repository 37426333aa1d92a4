"""Delay buffers for the early clock branches of clk_core, planned from the tables of
flow/scripts/clock_delay_data.tcl.

usage: clock_delay_plan.py TT_TABLE CELL_TABLE FF_TABLE SS_TABLE PLAN REPORT
"""
import collections
import os
import sys


def setting(name):
    return float(os.environ[name])


# The shifts that a buffer gives its registers, in ps: the mean early shift at TT, and the largest
# late shift at TT, FF and SS. A buffer in front of a branch and one that splits registers off a
# leaf net differ, since the second drives a whole leaf net.
SHIFT = {kind: {key: setting(f"EIS_DELAY_{kind.upper()}_{key}") for key in ("EARLY", "TT", "FF", "SS")}
         for kind in ("branch", "split")}
GOAL = setting("EIS_DELAY_GOAL")
MAX_SLEW = setting("EIS_DELAY_MAX_SLEW")
HOLD_MARGIN = setting("EIS_DELAY_HOLD_MARGIN")
SETUP_MARGIN = setting("EIS_DELAY_SETUP_MARGIN")

tt_file, cell_file, ff_file, ss_file, plan_file, report_file = sys.argv[1:7]


def slack_table(path):
    table = {}
    with open(path) as lines:
        for line in lines:
            name, slack = line.split()
            table[name] = float(slack)
    if not table:
        sys.exit(f"{path} is empty")
    return table


# TABLES
hold = slack_table(ff_file)
setup = slack_table(ss_file)
cells = {}
with open(cell_file) as lines:
    for line in lines:
        name, master, slew = line.split()
        cells[name] = (master, float(slew))
registers = []
with open(tt_file) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) < 5:
            sys.exit(f"{tt_file}: no clock path in: {line.strip()}")
        name, macro, early, late = fields[0], fields[1] == "1", float(fields[2]), float(fields[3])
        registers.append(dict(name=name, macro=macro, early=early, late=late, path=fields[4:][::-1]))
flops = [register for register in registers if not register["macro"]]
if not flops:
    sys.exit(f"{tt_file} holds no register")

# LIMITS
# The latest late arrival stays where it is. A register whose early arrival lies more than the
# goal before it needs a delay, and may take one only if its late arrival stays below it, its
# inputs keep their hold at FF and the paths that it launches keep their setup at SS.
latest = max(register["late"] for register in flops)
earliest = min(register["early"] for register in flops)
threshold = latest - GOAL


def needs(register):
    return not register["macro"] and register["early"] < threshold


def reason(register, kind):
    shift = SHIFT[kind]
    if register["macro"]:
        return "macro"
    if register["late"] + shift["TT"] > latest - 1:
        return "late"
    if hold.get(register["name"], -1e9) < shift["FF"] + HOLD_MARGIN:
        return "hold"
    if setup.get(register["name"], -1e9) < shift["SS"] + SETUP_MARGIN:
        return "setup"
    return ""


def fits_in_front(cell):
    """An LVT cell on a sharp edge: in front of an SLVT cell or of a slow edge the buffer delayed its
    registers by 27 and 41 ps in r22, against 13 ps for the rest."""
    if cell not in cells:
        return False
    master, slew = cells[cell]
    return master.endswith("_L") and slew <= MAX_SLEW


# CLOCK TREE
below = collections.defaultdict(list)
children = collections.defaultdict(set)
for register in registers:
    for level, cell in enumerate(register["path"]):
        below[cell].append(register)
        if level + 1 < len(register["path"]):
            children[cell].add(register["path"][level + 1])
roots = sorted({register["path"][0] for register in registers})


def gates_fit(cell):
    """Clock gates at or under the cell keep their enable's hold."""
    for register in below[cell]:
        path = register["path"]
        for gate in path[path.index(cell):]:
            if gate in hold and gate.endswith("u_icg") and hold[gate] < SHIFT["branch"]["FF"] + HOLD_MARGIN:
                return False
    return True


# BRANCHES
# From the root down, the highest clock cell whose registers all may take a delay and of which
# one needs it gets a buffer in front. Below a cell that cannot take one, its early registers
# that may move leave its net for a buffer of their own.
branches = []
splits = collections.defaultdict(list)
blocked = collections.Counter()


def visit(cell):
    group = below[cell]
    if not any(needs(register) for register in group):
        return
    if all(reason(register, "branch") == "" for register in group) and gates_fit(cell) and fits_in_front(cell):
        branches.append(cell)
        return
    for child in sorted(children[cell]):
        visit(child)
    for register in group:
        if register["path"][-1] != cell or not needs(register):
            continue
        why = reason(register, "split")
        if why:
            blocked[why] += 1
        else:
            splits[cell].append(register["name"])


for root in roots:
    visit(root)

# ESTIMATE
shifted = {}
for cell in branches:
    for register in below[cell]:
        shifted[register["name"]] = SHIFT["branch"]
for names in splits.values():
    for name in names:
        shifted[name] = SHIFT["split"]
moved = [(register["early"] + shifted[register["name"]]["EARLY"], register["late"] + shifted[register["name"]]["TT"])
         if register["name"] in shifted else (register["early"], register["late"]) for register in flops]
estimate = max(late for _, late in moved) - min(early for early, _ in moved)

with open(plan_file, "w") as plan:
    for cell in branches:
        plan.write(f"branch {cell}\n")
    for cell in sorted(splits):
        plan.write(f"split {cell} {' '.join(sorted(splits[cell]))}\n")

with open(report_file, "w") as report:
    report.write(f"register skew at typical {latest - earliest:.1f} ps (early {earliest:.1f}, late {latest:.1f} ps)\n")
    report.write(f"goal {GOAL:.1f} ps: {sum(needs(register) for register in flops)} registers earlier than {threshold:.1f} ps\n")
    for kind, shift in SHIFT.items():
        report.write(f"{kind} shift taken as {shift['EARLY']:.1f} ps early at TT, at most {shift['TT']:.1f} ps late at TT, "
                     f"{shift['FF']:.1f} ps at FF and {shift['SS']:.1f} ps at SS\n")
    report.write(f"branches {len(branches)} ({sum(len(below[cell]) for cell in branches)} registers), "
                 f"splits {len(splits)} ({sum(len(names) for names in splits.values())} registers)\n")
    report.write("left early for " + (", ".join(f"{why} {count}" for why, count in sorted(blocked.items())) or "none") + "\n")
    report.write(f"estimated register skew at typical {estimate:.1f} ps\n")
print(open(report_file).read(), end="")
