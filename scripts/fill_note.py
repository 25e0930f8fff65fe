import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("views", nargs="+", help="Liberty, SPEF and text reports of the hand-off")
args = parser.parse_args()

NOTE = ("from sign-off's extraction of the layout database, which holds no metal fill, "
        "so without the fill's load; its estimated cost is in ppmd_fill.txt")


def fail(message):
    sys.exit(f"fill note: {message}")


for path in args.views:
    try:
        with open(path) as view:
            text = view.read()
    except OSError as error:
        fail(str(error))
    if NOTE in text:
        fail(f"{path} has the note already")
    if path.endswith(".lib"):
        text, count = re.subn(r'^(  comment : )"";$', rf'\1"Timing {NOTE}";', text, count=1, flags=re.M)
        if count != 1:
            fail(f"{path} has no empty library comment")
    elif path.endswith(".spef"):
        head, newline, rest = text.partition("\n")
        if not head.startswith("*SPEF") or not newline:
            fail(f"{path} does not begin with *SPEF")
        text = f"{head}\n// Parasitics {NOTE}\n{rest}"
    elif path.endswith(".txt"):
        text = text.rstrip("\n") + f"\n\nFigures {NOTE}.\n"
    else:
        fail(f"{path} is of no kind that takes the note")
    with open(path, "w") as view:
        view.write(text)
    print(f"fill note: {path}")
