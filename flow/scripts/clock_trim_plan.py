#!/usr/bin/env python3
"""Threshold flavours for the clock cells that bring the register skew to its lowest.

Reads the data of flow/scripts/clock_trim_data.tcl: each register's late and early clock arrival
at typical with the cells above it, and each cell's shift of the late and early arrival for each
flavour. The register skew is the latest late arrival less the earliest early one. A choice of
flavours moves a register's late arrival by the sum of its cells' late shifts, x, and its early
arrival by about k times x, where k is the mean ratio of early to late shift in the data.

For a window [low, low + skew], a register can take any x with late + x <= low + skew and
early + k x >= low. A port register's late arrival must also stay within PORT ps of the port
registers' present mean late arrival, since sign-off holds port registers to 5% of the period
(42.1 ps) from their mean at every corner, and the spread at the slow corner has come out up to
twice that at typical. Going up the tree, a cell's set of such x for the cells above it is the union
over its flavours of the intersection of its loads' sets, moved by the flavour's shift. The
window is feasible when every top cell's set holds 0. The skew is searched by bisection, each
skew over a grid of window positions. The flavours are then chosen from the top down, keeping a
cell's present flavour where the sets allow and otherwise taking the smallest shift, at the
window position that changes the fewest cells.

With path data (flow/scripts/clock_trim_paths.tcl), the plan is also held to the setup and hold
slack of the register-to-register paths listed there, scaled from typical to their corner by the
measured ratio of shifts: where the chosen flavours would take a path's slack below the trim's check margins
(5 ps of setup, 2 ps of hold, or its present slack if that is less), the launch and capture
registers are each bounded to half the deficit beyond their planned shift, and the plan is made
again, up to 12 times. Bounds on single registers cannot see that the two ends of a path move
together: on revision B's r26 data, halving each register's own worst slack raised the lowest
skew from 54.7 to 78.5 ps, while without any bound the plan cost a correlator path from
u_profile/corr_stream_q 25.6 ps of setup at SS (a -6.5 ps miss). With the path bounds the plan
gave 58.9 ps on the same data (a deficit put wholly on the launch or on the capture gave 59.0
and 60.5 ps with margins of 6 and 2.5 ps).

Where the data gives each option the worst clock-pin slew that it causes at typical, an option
over EIS_TRIM_OPTION_SLEW is left out of the choice (where every option of a cell is over, those
with the least slew stay).

The greedy balance after the plan (flow/scripts/clock_trim.tcl) is held to the same paths: with
path data the plan also writes BOUNDS, the name of SWAPS with .bounds in place of .swaps, one line
per path: check, launch and capture register pins, the path's slack at its corner, the ratio of
shifts, the slack that the plan holds it to (its floor), and the launch and capture registers' late
arrivals at typical as the data gives them. On revision B in r26 the plan left the paths from
u_profile/corr_stream_q 9.0 ps of setup at SS, and a greedy swap of delaybuf_4_clk_core, above their
capture registers, took 4.3 ps of it.

Usage: clock_trim_plan.py DATA SWAPS GOAL PORT [PATHS ...]
Writes SWAPS, one line per changed cell: name, present cell, new cell, and the planned skew in ps.
Prints the planned skew and window. Exits non-zero when the data are incomplete or unreadable.
"""
import os
import sys


def tcl_list(text):
    """Splits one Tcl list into words, with braces nested; enough for the data file."""
    words, depth, word, quoted = [], 0, [], False
    for char in text:
        if depth == 0 and char in " \t":
            if word or quoted:
                words.append("".join(word))
            word, quoted = [], False
            continue
        if char == "{":
            if depth == 0:
                quoted = True
            else:
                word.append(char)
            depth += 1
            continue
        if char == "}":
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced braces: " + text)
            if depth > 0:
                word.append(char)
            continue
        word.append(char)
    if depth != 0:
        raise ValueError("unbalanced braces: " + text)
    if word or quoted:
        words.append("".join(word))
    return words


def read(path):
    registers, cells, slews = [], {}, {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.strip()
            if not line:
                continue
            words = tcl_list(line)
            if words[0] == "register" and len(words) == 6 and words[5] in ("0", "1"):
                registers.append((words[1], float(words[2]), float(words[3]), tcl_list(words[4]), words[5] == "1"))
            elif words[0] == "cell" and len(words) == 4:
                options = []
                for option in tcl_list(words[3]):
                    fields = tcl_list(option)
                    if len(fields) not in (3, 4):
                        raise ValueError("%s:%d: an option of %s has %d fields" % (path, number, words[1], len(fields)))
                    master, late, early = fields[:3]
                    options.append((master, float(late), float(early)))
                    if len(fields) == 4:
                        slews.setdefault(words[1], {})[master] = float(fields[3])
                cells[words[1]] = (words[2], options)
            else:
                raise ValueError("%s:%d: unreadable line" % (path, number))
    if not registers:
        raise ValueError("no register in " + path)
    for name, _, _, path_cells, _ in registers:
        for cell in path_cells:
            if cell not in cells:
                raise ValueError("cell %s above %s has no line of its own" % (cell, name))
    return registers, cells, slews


def intersect(a, b):
    out, i, j = [], 0, 0
    while i < len(a) and j < len(b):
        low, high = max(a[i][0], b[j][0]), min(a[i][1], b[j][1])
        if low <= high:
            out.append((low, high))
        if a[i][1] < b[j][1]:
            i += 1
        else:
            j += 1
    return out


def union(sets):
    spans = sorted(span for intervals in sets for span in intervals)
    out = []
    for low, high in spans:
        if out and low <= out[-1][1] + 1e-9:
            out[-1] = (out[-1][0], max(out[-1][1], high))
        else:
            out.append((low, high))
    return out


def contains(intervals, x):
    return any(low - 1e-9 <= x <= high + 1e-9 for low, high in intervals)


SETUP_MARGIN, HOLD_MARGIN = 5.0, 2.0


def read_paths(path, cells):
    """The corner, its ratio of clock shifts to typical, and the paths: (check, launch, capture, slack)."""
    corner, paths, ratios = None, [], []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.strip()
            if not line:
                continue
            words = tcl_list(line)
            if words[0] == "corner" and len(words) == 2:
                corner = words[1]
            elif words[0] == "path" and len(words) == 5 and words[1] in ("setup", "hold"):
                paths.append((words[1], words[2], words[3], float(words[4])))
            elif words[0] == "shift" and len(words) == 4:
                if words[1] not in cells:
                    raise ValueError("%s:%d: no cell %s in the data" % (path, number, words[1]))
                typical = [late for master, late, _ in cells[words[1]][1] if master == words[2]]
                if not typical:
                    raise ValueError("%s:%d: no option %s of %s in the data" % (path, number, words[2], words[1]))
                ratios.append((abs(float(words[3])), abs(typical[0])))
            else:
                raise ValueError("%s:%d: unreadable line" % (path, number))
    if corner is None or not ratios:
        raise ValueError("%s: no corner or shift lines" % path)
    return corner, sum(a for a, _ in ratios) / sum(b for _, b in ratios), paths


def allowed_options(cells, slews):
    """Each cell's options whose clock-pin slew at typical is within EIS_TRIM_OPTION_SLEW (set by
    flow/scripts/clock_trim.sh, where its reason is given), or no worse than the cell's best option
    where none is within: a cell above a leaf that is over the limit at every flavour of its own
    (revision B's clkbal_buf_323 above clkbuf_leaf_203_u_correlator/lane_clk in r27) keeps all its
    options. Data without slews allows every option."""
    allowed, dropped, forced = {}, 0, []
    if not slews:
        return {name: options for name, (_, options) in cells.items()}, 0, [], None
    if "EIS_TRIM_OPTION_SLEW" not in os.environ:
        raise ValueError("the data gives option slews and EIS_TRIM_OPTION_SLEW is not set")
    limit = float(os.environ["EIS_TRIM_OPTION_SLEW"])
    for name, (present, options) in cells.items():
        if name not in slews:
            allowed[name] = options
            continue
        least = min(slews[name][option[0]] for option in options)
        fits = [option for option in options if slews[name][option[0]] <= max(limit, least)]
        if least > limit:
            forced.append(name)
        dropped += len(options) - len(fits)
        allowed[name] = fits
    return allowed, dropped, forced, limit


class Tree:
    def __init__(self, registers, cells, port, allowed=None):
        self.cells = cells
        self.allowed = allowed if allowed is not None else {name: options for name, (_, options) in cells.items()}
        self.registers = registers
        self.limits = {}
        ports = [late for _, late, _, _, is_port in registers if is_port]
        self.port_band = (sum(ports) / len(ports) - port, sum(ports) / len(ports) + port) if ports else None
        self.children = {name: [] for name in cells}
        self.loads = {name: [] for name in cells}
        self.tops = set()
        for index, (_, _, _, path, _) in enumerate(registers):
            self.loads[path[0]].append(index)
            for lower, upper in zip(path, path[1:]):
                if lower not in self.children[upper]:
                    self.children[upper].append(lower)
            self.tops.add(path[-1])
        parents = {}
        for upper, lowers in self.children.items():
            for lower in lowers:
                if parents.setdefault(lower, upper) != upper:
                    raise ValueError("cell %s has two cells above it" % lower)
        self.order = []
        seen = set()

        def visit(name):
            stack = [(name, False)]
            while stack:
                node, done = stack.pop()
                if done:
                    self.order.append(node)
                    continue
                if node in seen:
                    continue
                seen.add(node)
                stack.append((node, True))
                stack.extend((child, False) for child in self.children[node])

        for top in sorted(self.tops):
            visit(top)
        shifts = [(late, early) for _, options in cells.values() for _, late, early in options if abs(late) > 0.5]
        self.k = sum(early for _, early in shifts) / sum(late for late, _ in shifts) if shifts else 1.0

    def bounds(self, register, low, high):
        name, late, early, _, is_port = register
        lowest, highest = (low - early) / self.k, high - late
        if is_port:
            lowest, highest = max(lowest, self.port_band[0] - late), min(highest, self.port_band[1] - late)
        if name in self.limits:
            lowest, highest = max(lowest, self.limits[name][0]), min(highest, self.limits[name][1])
        return (lowest, highest)

    def limit(self, name, lowest=-1e9, highest=1e9):
        old = self.limits.get(name, (-1e9, 1e9))
        self.limits[name] = (max(old[0], lowest), min(old[1], highest))

    def shifts(self, choice):
        """Each register's late shift at typical under a choice of flavours."""
        own = {name: next(late for master, late, _ in self.cells[name][1] if master == choice[name])
               for name in self.order}
        return {name: sum(own[cell] for cell in path) for name, _, _, path, _ in self.registers}

    def sets(self, low, skew):
        """G: each cell's set of x for the cells above it and itself excluded from its own load set."""
        high = low + skew
        inside, above = {}, {}
        for name in self.order:
            parts = [[self.bounds(self.registers[i], low, high)] for i in self.loads[name]]
            parts += [above[child] for child in self.children[name]]
            joint = [(-1e9, 1e9)]
            for part in parts:
                joint = intersect(joint, [span for span in part if span[0] <= span[1]])
                if not joint:
                    break
            inside[name] = joint
            options = self.allowed[name]
            above[name] = union([[(a - late, b - late) for a, b in joint] for _, late, _ in options]) if joint else []
        return inside, above

    def feasible(self, low, skew):
        _, above = self.sets(low, skew)
        return all(contains(above[top], 0.0) for top in self.tops)

    def choose(self, low, skew):
        inside, _ = self.sets(low, skew)
        choice, shift = {}, {top: 0.0 for top in self.tops}
        for name in reversed(self.order):
            x = shift[name]
            present, options = self.cells[name][0], self.allowed[name]
            fits = [option for option in options if contains(inside[name], x + option[1])]
            if not fits:
                raise RuntimeError("no flavour of %s fits the window" % name)
            fits.sort(key=lambda option: (option[0] != present, abs(option[1])))
            master, late, _ = fits[0]
            choice[name] = master
            for child in self.children[name]:
                shift[child] = x + late
        return choice

    def skew_of(self, choice):
        late_shift = {}
        for name in reversed(self.order):
            own = next(late for master, late, _ in self.cells[name][1] if master == choice[name])
            late_shift[name] = own
        latest, earliest, ports = -1e9, 1e9, []
        for _, late, early, path, is_port in self.registers:
            x = sum(late_shift[cell] for cell in path)
            latest = max(latest, late + x)
            earliest = min(earliest, early + self.k * x)
            if is_port:
                ports.append(late + x)
        mean = sum(ports) / len(ports) if ports else 0.0
        spread = (min(ports) - mean, max(ports) - mean) if ports else (0.0, 0.0)
        return latest - earliest, earliest, latest, spread


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    registers, cells, slews = read(sys.argv[1])
    goal, port = float(sys.argv[3]), float(sys.argv[4])
    allowed, dropped, forced, slew_limit = allowed_options(cells, slews)
    tree = Tree(registers, cells, port, allowed)
    present = {name: cells[name][0] for name in cells}
    start, start_early, start_late, start_ports = tree.skew_of(present)
    earliest = min(early for _, _, early, _, _ in registers)
    lows = [earliest - 20 + 0.25 * step for step in range(161)]

    def best_low(skew):
        for low in lows:
            if tree.feasible(low, skew):
                return low
        return None

    def plan(floor):
        high_skew = max(start, floor) + 30
        if best_low(high_skew) is None:
            return None, None
        low_skew = floor
        while high_skew - low_skew > 0.1:
            middle = (low_skew + high_skew) / 2
            if best_low(middle) is None:
                low_skew = middle
            else:
                high_skew = middle
        target = max(high_skew, goal)
        # Of the window positions that hold the registers at that skew, the one that changes fewest cells
        choice = None
        for low in lows:
            if not tree.feasible(low, target):
                continue
            trial = tree.choose(low, target)
            if choice is None or sum(trial[name] != present[name] for name in trial) < sum(
                    choice[name] != present[name] for name in choice):
                choice = trial
        return high_skew, choice

    high_skew, choice = plan(0.0)
    if choice is None:
        sys.exit("no window holds the registers with the port band of %.1f ps" % port)
    print("trim plan: %d registers, %d cells, early/late shift ratio %.3f" % (len(registers), len(cells), tree.k))
    if slews:
        print("trim plan: %d options over %.1f ps of clock-pin slew left out; %d cells over it at every option%s"
              % (dropped, slew_limit, len(forced), (": " + ", ".join(sorted(forced))) if forced else ""))
    print("trim plan: present skew %.1f ps (early %.1f, late %.1f ps), port registers %+.1f to %+.1f ps of their mean"
          % (start, start_early, start_late, *start_ports))
    print("trim plan: lowest feasible skew %.1f ps without path bounds, goal %.1f ps" % (high_skew, goal))

    # PATH BOUNDS
    checks = []
    for path in sys.argv[5:]:
        corner, ratio, paths = read_paths(path, cells)
        print("trim plan: %s paths, %d of them, shift ratio to typical %.3f" % (corner, len(paths), ratio))
        checks += [(check, launch, capture, slack, ratio, corner) for check, launch, capture, slack in paths]
    names = {name for name, _, _, _, _ in registers}
    for check in checks:
        if check[1] not in names or check[2] not in names:
            sys.exit("path %s -> %s names a register that the data does not hold" % check[1:3])
    for attempt in range(1, 13 if checks else 1):
        x = tree.shifts(choice)
        misses = 0
        for check, launch, capture, slack, ratio, corner in checks:
            moved = x[capture] - x[launch]
            if check == "setup":
                after, floor_slack = slack + ratio * moved, min(SETUP_MARGIN, slack)
            else:
                after, floor_slack = slack - ratio * moved, min(HOLD_MARGIN, slack)
            if after >= floor_slack:
                continue
            misses += 1
            half = (floor_slack - after) / ratio / 2 + 0.05
            if check == "setup":
                tree.limit(capture, lowest=x[capture] + half)
                tree.limit(launch, highest=x[launch] - half)
            else:
                tree.limit(capture, highest=x[capture] - half)
                tree.limit(launch, lowest=x[launch] + half)
        print("trim plan: path round %d, %d paths below their margin" % (attempt, misses))
        if misses == 0:
            break
        skew_now, choice_now = plan(high_skew)
        if choice_now is None:
            print("trim plan: no window holds the path bounds; the plan of round %d stands" % attempt)
            break
        high_skew, choice = skew_now, choice_now
        print("trim plan: lowest feasible skew %.1f ps with the bounds of round %d" % (high_skew, attempt))
    if checks:
        if not sys.argv[2].endswith(".swaps"):
            sys.exit("SWAPS %s does not end in .swaps, so BOUNDS has no name" % sys.argv[2])
        arrival = {name: late for name, late, _, _, _ in registers}
        with open(sys.argv[2][:-len(".swaps")] + ".bounds", "w") as out:
            for check, launch, capture, slack, ratio, corner in checks:
                floor_slack = min(SETUP_MARGIN if check == "setup" else HOLD_MARGIN, slack)
                out.write("%s {%s} {%s} %.3f %.4f %.3f %.3f %.3f\n" % (
                    check, launch, capture, slack, ratio, floor_slack, arrival[launch], arrival[capture]))
    planned, early, late, ports = tree.skew_of(choice)
    changed = 0
    with open(sys.argv[2], "w") as out:
        for name in tree.order[::-1]:
            if choice[name] != present[name]:
                out.write("{%s} %s %s %.2f\n" % (name, present[name], choice[name], planned))
                changed += 1
    print("trim plan: planned skew %.1f ps (early %.1f, late %.1f ps), port registers %+.1f to %+.1f ps of their mean, "
          "%d cells changed" % (planned, early, late, *ports, changed))


if __name__ == "__main__":
    main()
