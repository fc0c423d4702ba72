#!/usr/bin/env python3
"""Copy of a SPEF file with one net left out."""

import re
import sys
from pathlib import Path


def main():
    source, target, net = sys.argv[1:4]
    text = Path(source).read_text()
    names = {words[1]: words[0] for words in (line.split() for line in text.splitlines())
             if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit()}

    # Cut the net's whole section, from its *D_NET line to its *END
    key = re.escape(names.get(net, net))
    cut, count = re.subn(rf"^\*D_NET {key} .*?^\*END\n", "", text, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"drop_net: {count} sections of {net} in {source}")
    Path(target).write_text(cut)
    print(f"drop_net: left {net} out of {target}")


if __name__ == "__main__":
    main()
