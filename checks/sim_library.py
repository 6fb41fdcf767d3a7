import os
import re
import shutil
import subprocess
import time
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
STDCELL_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = [
    SRAM_DIR / "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    SRAM_DIR / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM_DIR / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
OUTPUT_DELAY_NS = 0.1


class CheckError(Exception):
    pass


def require_files(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise CheckError("missing file: " + ", ".join(missing))


def require_tools(names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise CheckError("missing tool: " + ", ".join(missing))


def delayed_cell_models(out_dir):
    # Icarus runs the clock buffers and gates of a netlist in zero time, so a flop on a
    # deeper branch can take the value that a flop on a shorter branch has just stored.
    # Every Q and Q_N output gets 100 ps so that all flops sample before any of them changes.
    source = STDCELL_DIR / "sg13g2_stdcell.v"
    udp = STDCELL_DIR / "sg13g2_udp.v"
    require_files([source, udp])
    text = source.read_text()
    text, count = re.subn(r"\b(buf|not)\s*\(\s*(Q|Q_N)\s*,",
                          rf"\1 #({OUTPUT_DELAY_NS}) (\2,", text)
    if count == 0:
        raise CheckError(f"no sequential output found in {source}")
    target = Path(out_dir) / "sg13g2_stdcell_delayed.v"
    target.write_text(text)
    return [target, udp]


def run_logged(command, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(str(word) for word in command) + "\n")
        log.flush()
        try:
            process = subprocess.run([str(word) for word in command], stdout=log,
                                     stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log_path}")
    return process.returncode, time.monotonic() - start


# Icarus reports these for every cell model and for some RTL selects, and goes on.
HARMLESS = ("ifnone with an edge-sensitive path", "constant selects in always_*")


def compile_messages(log_path, limit=4):
    lines = Path(log_path).read_text().splitlines()[1:]
    messages = [line for line in lines
                if ("error" in line or "sorry:" in line)
                and not any(text in line for text in HARMLESS)]
    return " | ".join(messages[:limit]) or f"see {log_path}"
