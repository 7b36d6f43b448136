import pathlib
import re
import subprocess


class CheckError(Exception):
    pass


def require_files(paths):
    missing = [str(path) for path in paths if not pathlib.Path(path).is_file()]
    if missing:
        raise CheckError("missing file: " + ", ".join(missing))


# The kit has models for its R cells only. L and SL cells share their
# function, so renamed copies serve them; the kit's ifdefs keep the shared
# primitives to one definition.
def threshold_variants(models, out_dir):
    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    variants = []
    for model in models:
        text = pathlib.Path(model).read_text()
        if "_ASAP7_75t_R" not in text:
            continue
        for suffix in ("L", "SL"):
            variant = out_dir / f"{pathlib.Path(model).stem}_{suffix}.v"
            variant.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            variants.append(str(variant))
    return variants


def run_logged(command, log, timeout, env=None):
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with log.open("w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return log.read_text(errors="replace")
