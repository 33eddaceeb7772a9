import hashlib
import pathlib
import re
import sys

HEADING = re.compile(r"^#\s+([A-Z][A-Z0-9 ,/-]*)\s*$")


# An input written as FILE#SECTION counts only the lines under the comment
# '# SECTION' of that file, so a stage is not redone for another stage's setting.
def section(text, name):
    lines = []
    inside = False
    found = False
    for line in text.splitlines():
        match = HEADING.match(line)
        if match:
            inside = match.group(1).strip() == name
            found = found or inside
        if inside:
            lines.append(line)
    if not found:
        sys.exit(f"stamp: no section '{name}'")
    return "\n".join(lines).rstrip()


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP INPUT... [-- VALUE...]")
    stamp = pathlib.Path(argv[0])
    inputs = argv[1:]
    values = []
    if "--" in inputs:
        split = inputs.index("--")
        inputs, values = inputs[:split], inputs[split + 1:]

    digest = hashlib.sha256()
    for item in inputs:
        path, _, name = item.partition("#")
        if not pathlib.Path(path).is_file():
            sys.exit(f"stamp: missing input {path}")
        if name:
            content = section(pathlib.Path(path).read_text(), name).encode()
        else:
            content = pathlib.Path(path).read_bytes()
        digest.update(item.encode() + b"\0")
        digest.update(hashlib.sha256(content).digest())
    for value in values:
        digest.update(b"=" + value.encode() + b"\0")

    line = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main(sys.argv[1:])
