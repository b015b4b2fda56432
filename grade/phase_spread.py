#!/usr/bin/env python3
import argparse
import re
import sys

# Clock edges of the testbench in ps: clk rises first at 250 ps plus a half period, pclk at 8301 ps
CLK_START_PS = 250
PCLK_FIRST_RISE_PS = 8301
PCLK_PERIOD_PS = 10000
BINS = 10

HEADER = re.compile(r"^\[[\d.]+ ns\] test (\w+), clk period ([\d.]+) ns")
STAMP = re.compile(r"^\[([\d.]+) ns\]|ERROR at ([\d.]+) ns")


def read_log(path):
    name = None
    period_ns = None
    end_ns = None
    with open(path) as log:
        for line in log:
            header = HEADER.match(line)
            if header and name is None:
                name = header.group(1)
                period_ns = float(header.group(2))
            stamp = STAMP.search(line)
            if stamp:
                end_ns = float(stamp.group(1) or stamp.group(2))
    if name is None:
        raise ValueError("no 'test NAME, clk period' line")
    if end_ns is None:
        raise ValueError("no time stamp")
    return name, period_ns, end_ns


def spread(period_ns, end_ns):
    # The simulator rounds each half period to the 1 ps precision of the testbench.
    half_ps = int(period_ns * 500.0 + 0.5)
    period_ps = 2 * half_ps
    first_rise_ps = CLK_START_PS + half_ps

    phases = []
    coincident = 0
    for edge_ps in range(PCLK_FIRST_RISE_PS, int(end_ns * 1000.0) + 1, PCLK_PERIOD_PS):
        phases.append((edge_ps - first_rise_ps) % period_ps)

        # A pclk edge on a clk edge is a race in a zero-delay simulation. Odd half periods in ps allow it.
        for pclk_edge_ps in (edge_ps, edge_ps + PCLK_PERIOD_PS // 2):
            if (pclk_edge_ps - CLK_START_PS) % half_ps == 0:
                coincident += 1
    if not phases:
        raise ValueError("no rising pclk edge before the end")

    distinct = sorted(set(phases))
    gaps = [later - earlier for earlier, later in zip(distinct, distinct[1:])]
    gaps.append(distinct[0] + period_ps - distinct[-1])

    histogram = [0] * BINS
    for phase in phases:
        histogram[phase * BINS // period_ps] += 1

    return {"period_ps": period_ps, "edges": len(phases), "distinct": len(distinct), "coincident": coincident,
            "min": distinct[0], "max": distinct[-1], "gap": max(gaps), "histogram": histogram}


def main():
    parser = argparse.ArgumentParser(description="Phase of every rising pclk edge within the clk cycle, per bench run")
    parser.add_argument("logs", nargs="+", help="bench run logs")
    parser.add_argument("--fixed", action="append", default=[],
                        help="test kept at one phase on purpose, printed but not judged")
    parser.add_argument("--period", type=float, help="clk period in ns, in place of the logs'")
    parser.add_argument("--length", type=float, help="simulated time in ns, in place of the logs'")
    args = parser.parse_args()

    rows = []
    errors = []
    for path in args.logs:
        try:
            name, period_ns, end_ns = read_log(path)
            if args.period is not None:
                period_ns = args.period
            if args.length is not None:
                end_ns = args.length
            rows.append((name, period_ns, end_ns, spread(period_ns, end_ns)))
        except (OSError, ValueError) as error:
            errors.append(f"{path}: {error}")

    # SUMMARY
    print(f"{'run':10} {'clk ns':>7} {'sim us':>9} {'edges':>7} {'phases':>6} {'min ps':>6} "
          f"{'max ps':>6} {'gap ps':>6} {'on clk':>6}  verdict")
    for name, period_ns, end_ns, result in rows:
        empty = result["histogram"].count(0)
        bin_ps = result["period_ps"] / BINS
        if result["coincident"]:
            verdict = "FAIL"
            errors.append(f"{name}: {result['coincident']} pclk edges fall on a clk edge")
        elif name in args.fixed:
            verdict = "fixed"
        elif empty or result["gap"] > bin_ps:
            verdict = "FAIL"
            errors.append(f"{name}: {empty} of {BINS} phase bins empty, largest gap {result['gap']} ps")
        else:
            verdict = "pass"
        print(f"{name:10} {result['period_ps'] / 1000:7.3f} {end_ns / 1000:9.1f} {result['edges']:7d} "
              f"{result['distinct']:6d} {result['min']:6d} {result['max']:6d} {result['gap']:6d} "
              f"{result['coincident']:6d}  {verdict}")

    # HISTOGRAM
    print()
    print(f"{'run':10} rising pclk edges in each tenth of the clk cycle")
    for name, _, _, result in rows:
        print(f"{name:10} " + " ".join(f"{count:6d}" for count in result["histogram"]))

    for error in errors:
        print(f"phase_spread: {error}", file=sys.stderr)
    if errors:
        print("phase_spread: FAIL", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
