# Stage input stamps

import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    lines = []
    for item in sys.argv[2:]:
        path = pathlib.Path(item)
        if "=" in item and not path.exists():
            lines.append(f"setting {item}")
            continue
        if not path.is_file():
            sys.exit(f"stamp: missing input {item}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()} {item}")
    text = "\n".join(lines) + "\n"

    # Rewrite the stamp only when the content differs, because make compares
    # dates and the build folder outlives checkouts.
    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
