import os
import shlex
import subprocess

OPTIONS_FILE = "tools/sim_options.f"
SRAM_MODELS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


class CheckError(Exception):
    pass


def kit_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    srams = os.path.join(kit, "sg13g2_sram", "verilog")
    models = [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")]
    models += [os.path.join(srams, name) for name in SRAM_MODELS]
    for path in models:
        if not os.path.isfile(path):
            raise CheckError(f"kit model {path} not found")
    return models


def command_from(variable):
    text = os.environ.get(variable, "").strip()
    if not text:
        raise CheckError(f"{variable} is not set: the Makefile sets it from tools/tools.mk")
    return shlex.split(text)


def write_file_list(path, sources):
    # kit models are libraries, so the harness is the only root
    with open(path, "w") as out:
        for model in kit_models():
            out.write(f"-v {model}\n")
        for source in sources:
            if not os.path.isfile(source):
                raise CheckError(f"source {source} not found")
            out.write(f"{source}\n")


def simulate(file_list, plusargs, log_path, timeout):
    if not os.path.isfile(OPTIONS_FILE):
        raise CheckError(f"{OPTIONS_FILE} not found")
    command = command_from("XTC_SIMULATE") + ["-f", OPTIONS_FILE, "-f", file_list] + plusargs
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"simulator {command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran past {timeout} s, see {log_path}")
    with open(log_path) as log:
        text = log.read()
    return result.returncode, text
