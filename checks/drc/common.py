"""What the DRC reports share: the checksum of a judged file, and the verdict at the end."""

import hashlib
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def finish(lines, faults, name, passed, out):
    """Prints the report with its verdict, writes it to out if given, and returns the exit code."""
    lines.append("")
    if faults:
        lines += [f"fault: {fault}" for fault in faults]
        lines.append(f"{name}: FAIL")
    else:
        lines.append(f"{name}: PASS, {passed}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(text)
    return 1 if faults else 0
