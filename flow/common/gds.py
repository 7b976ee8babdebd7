# ============================================================================
# gds.py : stream a final DEF to GDS with the cell and block layouts
# ============================================================================
#
# Usage: gds.py DEF GDS [BLOCK_GDS ...]

import os
import pathlib
import re
import subprocess
import sys



def tcl_words(level, expression):
    script = f"source flow/{level}/settings.tcl\nsource flow/common/libs.tcl\nputs [{expression}]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"gds: settings of {level} unreadable: {result.stderr.strip()}")
    return result.stdout.split()


def_file, gds_file, *block_gds = sys.argv[1:]
level = os.environ["FLOW_LEVEL"]
flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
platform = pathlib.Path(os.environ.get("PLATFORM_DIR", flow_home / "platforms/asap7"))

# LEF views that the DEF names, with absolute paths, since the technology
# file's paths would count from the DEF's folder
lef_files = [os.path.abspath(path) for path in tcl_words(level, "concat [list $tech_lef] $lef_files")]
cell_gds = [str(platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("L", "R", "SL")]
block_gds = [os.path.abspath(path) for path in block_gds]
for path in lef_files + cell_gds + block_gds:
    if not pathlib.Path(path).is_file():
        sys.exit(f"gds: {path} not found")

# ----------------------------------------------------------------------------
# Technology file
# ----------------------------------------------------------------------------
technology = (platform / "KLayout/asap7.lyt").read_text()
entries = "".join(f"<lef-files>{path}</lef-files>" for path in lef_files)
technology, count = re.subn(r"<lef-files>[^<]*</lef-files>", lambda _: entries, technology, count=1)
if count != 1:
    sys.exit("gds: no LEF entry in the platform's technology file")
tech_file = pathlib.Path(gds_file).with_suffix(".lyt")
tech_file.write_text(technology)

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
# The fakeram macros have no layout, so their cells may stay empty.
environment = dict(os.environ, GDS_ALLOW_EMPTY="fakeram.*")
partial = str(pathlib.Path(gds_file).with_suffix(".part.gds"))
command = [
    "klayout", "-zz",
    "-rd", f"design_name={tcl_words(level, 'set design_top')[0]}",
    "-rd", f"in_def={def_file}",
    "-rd", f"in_files={' '.join(cell_gds + block_gds)}",
    "-rd", "seal_file=",
    "-rd", f"out_file={partial}",
    "-rd", f"tech_file={tech_file}",
    "-rd", "layer_map=",
    "-r", str(flow_home / "util/def2stream.py"),
]
result = subprocess.run(command, env=environment, capture_output=True, text=True)
sys.stdout.write(result.stdout)
sys.stdout.write(result.stderr)
if result.returncode != 0 or re.search(r"\bERROR\b", result.stdout + result.stderr):
    sys.exit(f"gds: streaming failed ({result.returncode})")
os.replace(partial, gds_file)
print(f"gds: {gds_file} written")
