import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

SRAM_MODELS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


def fail(tag, message):
    print(f"{tag} FAIL: {message}")
    sys.exit(1)


def sram_models(tag):
    if "PDK_ROOT" not in os.environ:
        fail(tag, "PDK_ROOT is not set")
    folder = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [folder / name for name in SRAM_MODELS]
    for model in models:
        if not model.is_file():
            fail(tag, f"no SRAM model {model}")
    return models


def design_files(tag, design_json="design.json"):
    try:
        design = json.loads(Path(design_json).read_text())
    except (OSError, ValueError) as error:
        fail(tag, f"cannot read {design_json}: {error}")
    files = [Path(design_json).parent / name for name in design["files"]]
    for name in files:
        if not name.is_file():
            fail(tag, f"no design file {name}")
    return design, files


# one verilator build of the sign-off bench, shared by the bench-based checks and rebuilt when a source changes;
# root holds the design.json whose RTL the bench is built on, and the bench itself always comes from this tree
def bench_binary(tag, folder, threads, root="."):
    design, files = design_files(tag, str(Path(root) / "design.json"))
    bench = [Path(name) for name in design["bench"]["files"]] + [Path("tb/sg13g2_slgcp_1.sv")]
    sources = bench + files + sram_models(tag)
    for source in sources:
        if not source.is_file():
            fail(tag, f"no bench file {source}")
    timescale = design["bench"].get("timescale")
    options = ["--timescale", timescale] if timescale else []
    digest = hashlib.sha256()
    digest.update(" ".join(options).encode())
    for source in sources:
        digest.update(str(source).encode())
        digest.update(source.read_bytes())
    folder = Path(folder)
    binary = folder / "obj" / "bench"
    stamp = folder / "bench.digest"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary

    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", *options, "-Wno-fatal", "-j", str(threads),
               "--top-module", design["bench"]["top"], "+define+FUNCTIONAL",
               *map(str, sources), "-Mdir", str(folder / "obj"), "-o", "bench"]
    log = folder / "build.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(tag, f"verilator build did not finish: {error}")
    if result.returncode != 0 or not binary.is_file():
        fail(tag, f"verilator build failed, see {log}")
    stamp.write_text(digest.hexdigest())
    return binary
