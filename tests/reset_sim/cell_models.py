"""Run-time copies of the kit's cell models for each threshold flavour that a netlist uses."""

import os
import re
import sys
from pathlib import Path

# The kit ships behavioural models for the RVT cells only. The other flavours share their function, so each
# copy renames the cells' suffix. The primitives inside are guarded by defines, and the copies can be read together.
MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)\b")


def flavours(netlist):
    with open(netlist) as handle:
        return sorted({match.group(1) for match in SUFFIX.finditer(handle.read())})


def write_models(netlist, folder):
    """Writes the copies into folder and returns their paths; raises if the kit's models are missing."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    source = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    missing = [name for name in MODEL_FILES if not (source / name).is_file()]
    if missing:
        raise FileNotFoundError(f"cell models not found in {source}: {', '.join(missing)}")
    used = flavours(netlist)
    if not used:
        raise ValueError(f"{netlist} instantiates no kit cell")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for flavour in used:
        for name in MODEL_FILES:
            text = (source / name).read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            path = folder / name.replace("RVT", flavour)
            path.write_text(text)
            paths.append(path)
    return paths


if __name__ == "__main__":
    for path in write_models(sys.argv[1], sys.argv[2]):
        print(path)
