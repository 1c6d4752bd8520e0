"""Run-time copies of the kit's ASAP7 cell models for gate-level simulation."""

import glob
import os
import re

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")


def kit_files():
    files = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    empty = os.path.join(KIT_MODELS, "empty.v")
    groups = {re.search(r"asap7sc7p5t_([A-Z]+)_RVT", path).group(1) for path in files}
    missing = {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"} - groups
    if missing or not os.path.isfile(empty):
        raise FileNotFoundError(f"cell models missing in {KIT_MODELS}: {sorted(missing) or 'empty.v'}")
    return files + [empty]


def suffixes_in(paths):
    found = set()
    for path in paths:
        with open(path) as handle:
            found.update(re.findall(r"_ASAP7_75t_([A-Z]+)\b", handle.read()))
    return sorted(found)


def write_models(out_dir, suffixes):
    """One copy of every model file per threshold suffix; returns the files written.

    The kit ships RVT models only. The other thresholds have the same function, so
    their copies only rename the cells.
    """
    os.makedirs(out_dir, exist_ok=True)
    written = []
    for suffix in suffixes:
        for path in kit_files():
            with open(path) as handle:
                text = handle.read()
            # Zero-delay clock buffers and gates reach flops some delta cycles apart, so a
            # flop could see its neighbour's new value on the same edge. 10 ps of
            # clock-to-output delay keeps every capture on the old value.
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
            text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            target = os.path.join(out_dir, f"{suffix}_{os.path.basename(path)}")
            with open(target, "w") as handle:
                handle.write(text)
            written.append(target)
    return written
