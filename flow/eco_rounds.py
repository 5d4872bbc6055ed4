"""ECO rounds on the routed database, each kept only when sign-off's extraction of its result reads better."""
import argparse
import os
import re
import shutil
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C.spef", "fast": "fast_1p32V_m40C.spef"}
# the first round edits the clock and repairs with no margin, later ones allow for rerouted nets that come
# out longer
ROUNDS = [("0", "0.02", "1"), ("20", "0.1", "0"), ("20", "0.1", "0")]
# dclk skew over every sink, the plan's limit
SKEW_LIMIT = 0.6


def run(command, log, env=None, may_fail=False):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log) as file:
            sys.stdout.write("".join(file.readlines()[-20:]))
        if may_fail:
            print(f"{' '.join(command[:3])} failed, log in {log}")
            return False
        sys.exit(f"{' '.join(command[:3])} failed, log in {log}")
    return True


def extract(arguments, stage):
    out = os.path.join(arguments.build, f"parasitics_{stage}")
    run(["signoff", "run", arguments.config, "--only", "parasitics", "-D", f"build={arguments.build}",
         "-D", f"stage={stage}", "--out", out, "-j", str(arguments.threads)],
        os.path.join(arguments.build, "logs", f"parasitics_{stage}.log"))
    spefs = {corner: os.path.join(out, "parasitics", name) for corner, name in CORNERS.items()}
    for path in spefs.values():
        if not os.path.isfile(path):
            sys.exit(f"sign-off wrote no {path}")
    return spefs


def measure_mode(arguments, stage, spefs, mode):
    log = os.path.join(arguments.build, "logs", f"measure_{stage}_{mode}.log")
    env = dict(os.environ, MEASURE_STAGE=stage, MEASURE_MODE=mode, MEASURE_SPEF_SLOW=spefs["slow"],
               MEASURE_SPEF_FAST=spefs["fast"])
    run(["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), "flow/eco_measure.tcl"], log, env)
    with open(log) as file:
        found = re.findall(r"^measure: setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+) slew (\d+) cap (\d+) "
                           r"skew (\S+) clock_slew (\d+)$",
                           file.read(), re.MULTILINE)
    if len(found) != 1:
        sys.exit(f"no measure line in {log}")
    setup_wns, setup_tns, hold_wns, hold_tns, slew, cap, skew, clock_slew = found[0]
    return {"setup_wns": float(setup_wns), "setup_tns": float(setup_tns), "hold_wns": float(hold_wns),
            "hold_tns": float(hold_tns), "electrical": int(slew) + int(cap), "skew": float(skew),
            "clock_slew": int(clock_slew)}


def measure(arguments, stage, spefs):
    # both modes as sign-off times them: the worst slack and the sum of negative slack over the two
    modes = [measure_mode(arguments, stage, spefs, mode) for mode in ("func", "shift")]
    return {"setup_wns": min(mode["setup_wns"] for mode in modes),
            "setup_tns": sum(mode["setup_tns"] for mode in modes),
            "hold_wns": min(mode["hold_wns"] for mode in modes),
            "hold_tns": sum(mode["hold_tns"] for mode in modes),
            "electrical": max(mode["electrical"] for mode in modes),
            "skew": modes[0]["skew"], "clock_slew": modes[0]["clock_slew"]}


def better(new, old):
    # no figure may get worse, and one must improve; skew may grow only within the limit
    if min(new["hold_wns"], 0.0) < min(old["hold_wns"], 0.0) or new["electrical"] > old["electrical"]:
        return False
    if new["clock_slew"] > old["clock_slew"] or new["skew"] > max(old["skew"], SKEW_LIMIT) + 0.005:
        return False
    if min(new["setup_wns"], 0.0) < min(old["setup_wns"], 0.0) - 0.005 or new["setup_tns"] < old["setup_tns"] - 0.001:
        return False
    return new["setup_tns"] > old["setup_tns"] + 0.001 or new["electrical"] < old["electrical"] or \
        new["hold_tns"] > old["hold_tns"] + 0.001 or new["clock_slew"] < old["clock_slew"] or \
        (old["skew"] > SKEW_LIMIT and new["skew"] < old["skew"] - 0.005)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--input", default="9_final")
    parser.add_argument("--input-parasitics", required=True, help="folder of sign-off's extraction of the input")
    parser.add_argument("--output", default="10_eco")
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    kept = arguments.input
    spefs = {corner: os.path.join(arguments.input_parasitics, name) for corner, name in CORNERS.items()}
    figures = measure(arguments, kept, spefs)
    table = [(kept, figures, "input")]
    for number, (design_margin, setup_margin, clock) in enumerate(ROUNDS, start=1):
        stage = f"eco_{number}"
        env = dict(os.environ, ECO_INPUT=kept, ECO_OUTPUT=stage, ECO_DESIGN_MARGIN=design_margin,
                   ECO_SETUP_MARGIN=setup_margin, ECO_CLOCK=clock, ECO_SPEF_SLOW=spefs["slow"], ECO_SPEF_FAST=spefs["fast"])
        # a round whose repair stops on an error (rel15a's third round: RSZ-0074, a global route that reached
        # one of a net's two pins) is dropped as one that reads worse, and ends the rounds
        if not run(["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), "flow/eco.tcl"],
                   os.path.join(arguments.build, "logs", f"{stage}.log"), env, may_fail=True):
            table.append((stage, None, "failed, dropped"))
            break
        stage_spefs = extract(arguments, stage)
        stage_figures = measure(arguments, stage, stage_spefs)
        keep = better(stage_figures, figures)
        table.append((stage, stage_figures, "kept" if keep else "dropped"))
        if not keep:
            # a dropped round of clock edits leaves the plain repair rounds to try
            if clock == "1":
                continue
            break
        kept, spefs, figures = stage, stage_spefs, stage_figures

    # a driver still over its capacitance limit gets a buffer in a round of its own, without setup repair
    if figures["electrical"] > 0:
        stage = "eco_electrical"
        env = dict(os.environ, ECO_INPUT=kept, ECO_OUTPUT=stage, ECO_DESIGN_MARGIN="20", ECO_SETUP_MARGIN="0.1",
                   ECO_CLOCK="0", ECO_ELECTRICAL="1", ECO_SPEF_SLOW=spefs["slow"], ECO_SPEF_FAST=spefs["fast"])
        if not run(["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), "flow/eco.tcl"],
                   os.path.join(arguments.build, "logs", f"{stage}.log"), env, may_fail=True):
            table.append((stage, None, "failed, dropped"))
        else:
            stage_spefs = extract(arguments, stage)
            stage_figures = measure(arguments, stage, stage_spefs)
            keep = better(stage_figures, figures)
            table.append((stage, stage_figures, "kept" if keep else "dropped"))
            if keep:
                kept, spefs, figures = stage, stage_spefs, stage_figures

    for suffix in ("odb", "def", "v"):
        shutil.copyfile(os.path.join(arguments.build, f"{kept}.{suffix}"),
                        os.path.join(arguments.build, f"{arguments.output}.{suffix}"))
    lines = ["database   setup WNS (ns)  setup TNS (ns)  hold WNS (ns)  hold TNS (ns)  slew+cap pins  dclk skew (ns)  "
             "slow clock pins  round"]
    for stage, values, verdict in table:
        if values is None:
            lines.append(f"{stage:9}  {'no figures: the run stopped, see logs/' + stage + '.log':>105}  {verdict}")
            continue
        lines.append(f"{stage:9}  {values['setup_wns']:14.3f}  {values['setup_tns']:14.3f}  {values['hold_wns']:13.3f}  "
                     f"{values['hold_tns']:13.3f}  {values['electrical']:13d}  {values['skew']:14.3f}  "
                     f"{values['clock_slew']:15d}  {verdict}")
    lines.append(f"{arguments.output} is {kept}; sign-off's extraction, func and shift with scan_en and test_mode held, "
                 "setup at the slow corner and hold at both")
    os.makedirs(os.path.join(arguments.build, "reports"), exist_ok=True)
    with open(os.path.join(arguments.build, "reports", "eco_rounds.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
