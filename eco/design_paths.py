import json
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: design_paths.py DESIGN_JSON COPY_DIR")
source, copy = sys.argv[1], Path(sys.argv[2])

# folders that the copy holds; every other path stays as it is
COPIED = {"rtl", "tb", "power", "tests"}


def moved(path):
    if Path(path).parts[0] not in COPIED:
        return path
    target = copy / path
    if not target.exists():
        sys.exit(f"design_paths: {path} from {source} is not in {copy}")
    return str(target)


try:
    with open(source) as text:
        design = json.load(text)
    bench = design["bench"]
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    design["model"] = moved(design["model"])
except (OSError, ValueError) as error:
    sys.exit(f"design_paths: {source}: {error}")
except (KeyError, TypeError) as error:
    sys.exit(f"design_paths: {source} has no usable {error}")

json.dump(design, sys.stdout, indent=1)
print()
