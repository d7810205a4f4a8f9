# ============================================================================
# clock_groups.py : clock groups' spread and a routed-spread estimate
# ============================================================================

import argparse
import collections
import statistics


def read_sinks(path):
    sinks = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#"):
                continue
            name, group, net, slow, fast = line.split()
            sinks[name] = (group, float(slow), float(fast))
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks", help="clock_groups.tcl output to summarize")
    parser.add_argument("--drift", nargs=2, metavar=("BEFORE", "ROUTED"),
                        help="the same design's sinks at the stage of SINKS and once routed; each sink of SINKS "
                             "is moved by the change it had between them")
    arguments = parser.parse_args()

    sinks = read_sinks(arguments.sinks)
    slow = {name: value[1] for name, value in sinks.items()}
    if arguments.drift:
        before, routed = (read_sinks(path) for path in arguments.drift)
        missing = [name for name in slow if name not in before or name not in routed]
        if missing:
            raise SystemExit(f"clock_groups: {len(missing)} sinks missing in the drift files, such as {missing[0]}")
        slow = {name: time + routed[name][1] - before[name][1] for name, time in slow.items()}

    groups = collections.defaultdict(list)
    for name, time in slow.items():
        groups[sinks[name][0]].append(time)
    registers = [time for name, time in slow.items() if sinks[name][0] != "SRAM"]
    free = statistics.mean(groups["free"])
    print(f"{'group':<24} {'sinks':>6} {'min':>8} {'mean':>8} {'max':>8} {'mean-free':>10}")
    for group, times in sorted(groups.items(), key=lambda item: -len(item[1]))[:6]:
        print(f"{group:<24} {len(times):6d} {min(times):8.1f} {statistics.mean(times):8.1f} {max(times):8.1f} "
              f"{statistics.mean(times) - free:10.1f}")
    gated = [statistics.mean(times) - free for group, times in groups.items() if group not in ("free", "SRAM")]
    print(f"gated group means from {min(gated):+.1f} to {max(gated):+.1f} ps against the free registers")
    print(f"registers {min(registers):.1f} to {max(registers):.1f} ps, spread {max(registers) - min(registers):.1f} ps")
    every = list(slow.values())
    print(f"registers and SRAM pins {min(every):.1f} to {max(every):.1f} ps, spread {max(every) - min(every):.1f} ps")


if __name__ == "__main__":
    main()
