import argparse
import math
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TAGS = {"utilization": "UTILIZATION", "clock": "CLOCK REPORT", "lane": "LANE REPORT", "sram": "SRAM HOLD"}

parser = argparse.ArgumentParser(description="targets of the specification that the sign-off command does not measure")
parser.add_argument("report", choices=sorted(TAGS))
parser.add_argument("--database", default="build/flow/5_place.odb")
parser.add_argument("--build", default="build/checks/timing")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--spef-slow", default="")
parser.add_argument("--spef-fast", default="")
# the specification's targets
parser.add_argument("--utilization", type=float, default=0.53)
parser.add_argument("--utilization-band", type=float, default=0.03)
parser.add_argument("--insertion-limit", type=float, default=2.7)
parser.add_argument("--skew-limit", type=float, default=0.6)
parser.add_argument("--lane-skew-limit", type=float, default=0.5)
parser.add_argument("--spread-limit", type=float, default=0.5)
parser.add_argument("--hold-required", type=float, default=0.0)
# the lane report as a hand-off view: written to a file that names the database it comes from, with a miss of
# the limits listed but not failing
parser.add_argument("--report-file", default="")
parser.add_argument("--origin", default="")
parser.add_argument("--allow-misses", action="store_true")
arguments = parser.parse_args()
tag = TAGS[arguments.report]
failures = []
shown = []


def show(text):
    print(text)
    shown.append(text)


def crash(kind, value, traceback):
    print(f"{tag} FAIL: the check stopped on {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crash


def fail(message):
    print(f"{tag} FAIL: {message}")
    sys.exit(1)


def name(text):
    return text.replace("\\", "")


# figures of one corner from its own openroad session
def measure(corner):
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    records_file = build / f"{arguments.report}.{corner}.tsv"
    log = build / f"{arguments.report}.{corner}.log"
    records_file.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_DATABASE=arguments.database, CHECK_CORNER=corner,
                       CHECK_REPORT=arguments.report, CHECK_OUTPUT=str(records_file),
                       CHECK_SPEF=getattr(arguments, f"spef_{corner}"))
    command = ["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), "scripts/timing_report.tcl"]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not finish at the {corner} corner: {error}")
    if result.returncode != 0 or not records_file.is_file():
        fail(f"openroad stopped at the {corner} corner, see {log}")
    records = defaultdict(list)
    for line in records_file.read_text().splitlines():
        fields = line.split("\t")
        records[fields[0]].append(fields[1:])
    return records


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        fail(f"unparsed figure '{text}' for {what}")
    return value


if not Path(arguments.database).is_file():
    fail(f"no database {arguments.database}")

# utilization: cells and macros over the core
if arguments.report == "utilization":
    records = measure("slow")
    if len(records["area"]) != 1:
        fail("no area record")
    cells, macros, core = (number(value, "area") for value in records["area"][0])
    figure = (cells + macros) / core
    low = arguments.utilization - arguments.utilization_band
    high = arguments.utilization + arguments.utilization_band
    print(f"cells {cells:.0f} um2, macros {macros:.0f} um2, core {core:.0f} um2")
    print(f"utilization {100 * figure:.1f}%, target {100 * arguments.utilization:.0f}%, "
          f"band {100 * low:.0f}% to {100 * high:.0f}%")
    if not low <= figure <= high:
        fail(f"utilization {100 * figure:.1f}% outside {100 * low:.0f}% to {100 * high:.0f}%")
    print(f"{tag} PASS: utilization {100 * figure:.1f}% of the core in {arguments.database}")
    sys.exit(0)


def header(records, corner):
    database = records["database"][0][0] if records["database"] else "unknown"
    parasitics = records["parasitics"][0][0] if records["parasitics"] else "unknown"
    show(f"{corner} corner: {database} database, parasitics from {parasitics}")
    trees = {}
    for clock, present, fanout, net, cells in records["tree"]:
        trees[clock] = present == "yes"
        if present != "yes":
            show(f"  {clock}: no clock tree yet, net {name(net)} drives {fanout} sinks")
        else:
            show(f"  {clock}: tree of {cells} cells, largest fanout {fanout}")
    if set(trees) != {"dclk", "rxclk0", "rxclk1", "rclk"}:
        fail(f"clock network records missing at the {corner} corner")
    return database, trees


def sinks_of(records, clock):
    result = []
    for pin, kind, sink_clock, inverted, late, early in records["sink"]:
        if sink_clock == clock:
            result.append((name(pin), kind, inverted == "1", number(late, pin), number(early, pin)))
    return result


# dclk insertion and skew at the slow corner, and each SRAM clock pin ahead of its read data capture registers
if arguments.report == "clock":
    records = measure("slow")
    database, trees = header(records, "slow")
    if records["unclocked"]:
        failures.append(f"{len(records['unclocked'])} clock pins traced to no clock port, the first "
                        f"{name(records['unclocked'][0][0])}")
    if not trees["dclk"]:
        fail("no clock tree yet, so no insertion delay, skew or SRAM clock order can be measured")
    sinks = sinks_of(records, "dclk")
    if not sinks:
        fail("no dclk sinks")
    latest = max(sinks, key=lambda sink: sink[3])
    earliest = min(sinks, key=lambda sink: sink[3])
    macros = [sink for sink in sinks if sink[1] == "macro"]
    print(f"dclk sinks: {len(sinks) - len(macros)} registers and {len(macros)} SRAM clock pins")
    print(f"insertion delay {latest[3]:.3f} ns at {latest[0]}, limit {arguments.insertion_limit}")
    print(f"earliest {earliest[3]:.3f} ns at {earliest[0]}")
    skew = latest[3] - earliest[3]
    early = min(sink[4] for sink in sinks)
    print(f"skew {skew:.3f} ns between late arrivals, limit {arguments.skew_limit}; "
          f"{latest[3] - early:.3f} ns from the earliest early arrival, with the derates")
    registers = [sink for sink in sinks if sink[1] != "macro"]
    register_skew = max(sink[3] for sink in registers) - min(sink[3] for sink in registers)
    print(f"skew {register_skew:.3f} ns between late arrivals at the registers alone, for information; "
          f"the limit applies to every sink, SRAM clock pins included")
    if latest[3] > arguments.insertion_limit:
        failures.append(f"insertion delay {latest[3]:.3f} ns over {arguments.insertion_limit}")
    if skew > arguments.skew_limit:
        failures.append(f"skew {skew:.3f} ns over {arguments.skew_limit}")

    latency = {pin: late for pin, kind, inverted, late, early in sinks}
    captures = defaultdict(list)
    for macro, clock_pin, register in records["capture"]:
        captures[f"{name(macro)}/{clock_pin}"].append(name(register))
    for macro_pin in sorted(pin for pin, kind, inverted, late, early in macros):
        if macro_pin not in captures:
            if macro_pin.endswith("A_CLK") and f"{macro_pin[:-5]}B_CLK" in captures:
                continue
            failures.append(f"no read data capture registers found for {macro_pin}")
            continue
        registers = [latency[register] for register in captures[macro_pin] if register in latency]
        if len(registers) != len(captures[macro_pin]):
            fail(f"a capture register of {macro_pin} has no dclk latency")
        margin = min(registers) - latency[macro_pin]
        print(f"{macro_pin}: {latency[macro_pin]:.3f} ns, its {len(registers)} capture registers "
              f"{min(registers):.3f} to {max(registers):.3f} ns, ahead by {margin:.3f} ns")
        if margin <= 0:
            failures.append(f"{macro_pin} is clocked {-margin:.3f} ns after a capture register of its read data")

# per lane: clock skew, data spread across the nine bits, and window slack at both corners
if arguments.report == "lane":
    show(f"lanes of {arguments.origin or arguments.database}")
    table = []
    detail_lines = ["corner  pin            capture register                           data delay (ns)"]
    slack_lines = ["corner  pin            setup slack (ns)  hold slack (ns)"]
    for corner in ("slow", "fast"):
        records = measure(corner)
        database, trees = header(records, corner)
        for lane in ("0", "1"):
            clock = f"rxclk{lane}"
            delays = [(port, register, number(delay, port)) for data_lane, port, register, delay in records["data"]
                      if data_lane == lane]
            ports = {port for port, register, delay in delays}
            if len(ports) != 9:
                fail(f"lane {lane} has capture paths from {len(ports)} pins, expected nine")
            spread = max(delay for *_, delay in delays) - min(delay for *_, delay in delays)
            slacks = [(port, number(setup, port), number(hold, port)) for slack_lane, port, setup, hold
                      in records["slack"] if slack_lane == lane]
            if len(slacks) != 9:
                fail(f"lane {lane} has slack for {len(slacks)} pins, expected nine")
            for port, register, delay in sorted(set(delays)):
                detail_lines.append(f"{corner:6}  {name(port):13}  {name(register):42} {delay:8.3f}")
            for port, setup_slack, hold_slack in sorted(slacks):
                slack_lines.append(f"{corner:6}  {name(port):13}  {setup_slack:16.3f}  {hold_slack:15.3f}")
            setup = min(slacks, key=lambda item: item[1])
            hold = min(slacks, key=lambda item: item[2])
            sinks = sinks_of(records, clock)
            if trees[clock] and sinks:
                skew = max(sink[3] for sink in sinks) - min(sink[3] for sink in sinks)
                skew_text = f"{skew:.3f}"
            else:
                skew = None
                skew_text = "no tree"
            table.append((corner, lane, skew_text, spread, len(delays), setup, hold))

            if skew is None:
                failures.append(f"lane {lane}: no clock tree yet at the {corner} corner, skew not measured")
            elif skew > arguments.lane_skew_limit:
                failures.append(f"lane {lane}: skew {skew:.3f} ns over {arguments.lane_skew_limit} at the {corner} corner")
            if spread > arguments.spread_limit:
                failures.append(f"lane {lane}: data spread {spread:.3f} ns over {arguments.spread_limit} "
                                f"at the {corner} corner")
            if setup[1] <= 0 or hold[2] <= 0:
                failures.append(f"lane {lane}: window slack setup {setup[1]:.3f}, hold {hold[2]:.3f} ns "
                                f"at the {corner} corner")
            if not trees[clock]:
                failures.append(f"lane {lane}: window slack at the {corner} corner taken with ideal clocks")
    details = Path(arguments.build) / "lane_report.txt"
    details.write_text("\n".join(detail_lines + [""] + slack_lines) + "\n")
    print(f"per pin figures in {details}")
    show("")
    show("corner  lane  clock skew (ns)  data spread (ns)  paths  setup slack (ns)           hold slack (ns)")
    for corner, lane, skew_text, spread, paths, setup, hold in table:
        show(f"{corner:6}  {lane:4}  {skew_text:15}  {spread:16.3f}  {paths:5}  {setup[1]:7.3f} {setup[0]:18}  "
             f"{hold[2]:7.3f} {hold[0]}")
    show(f"limits: skew {arguments.lane_skew_limit} ns, spread {arguments.spread_limit} ns across the nine bits "
         f"and both capture edges, slack above zero")
    if arguments.report_file:
        shown += ["", "pin to capture register delay, and each pin's slack against the window"]
        shown += [""] + detail_lines + [""] + slack_lines + [""]

# hold slack of every SRAM input pin at both corners, on a routed database
if arguments.report == "sram":
    for corner in ("slow", "fast"):
        records = measure(corner)
        database, trees = header(records, corner)
        if database != "routed":
            failures.append(f"the database is not routed yet, so the hold figures at the {corner} corner are estimates")
        if not trees["dclk"]:
            failures.append(f"no clock tree yet at the {corner} corner")
        per_macro = defaultdict(list)
        unchecked = 0
        for macro, pin, slack in records["sram_pin"]:
            value = number(slack, pin)
            if not math.isfinite(value) or abs(value) > 1e20:
                unchecked += 1
                continue
            per_macro[name(macro)].append((value, pin))
        if len(per_macro) != 8:
            fail(f"hold checks found on {len(per_macro)} SRAMs at the {corner} corner, expected eight")
        for macro in sorted(per_macro):
            worst = min(per_macro[macro])
            negative = sum(1 for value, pin in per_macro[macro] if value < arguments.hold_required)
            print(f"  {macro}: {len(per_macro[macro])} input pins, worst hold {worst[0]:.3f} ns at {worst[1]}, "
                  f"{negative} below {arguments.hold_required}")
            if negative:
                failures.append(f"{macro}: {negative} input pins with hold below {arguments.hold_required} ns at the "
                                f"{corner} corner, worst {worst[0]:.3f}")
        print(f"  {unchecked} tied pins without a hold check")

def verdict(text):
    print(text)
    if arguments.report_file:
        Path(arguments.report_file).write_text("\n".join(shown + [text]) + "\n")


for failure in failures:
    show(f"miss: {failure}")
if failures and arguments.allow_misses:
    verdict(f"{tag} OPEN: {len(failures)} misses of the limits, the first {failures[0]}")
elif failures:
    verdict(f"{tag} FAIL: " + failures[0] + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
    sys.exit(1)
else:
    verdict(f"{tag} PASS: {arguments.database}")
