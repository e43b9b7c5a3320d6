#!/usr/bin/env python3
"""Partition timing view for the top's clock tree: both clock tree paths at their mean."""

import argparse
import re
import sys

TABLE = re.compile(r'(cell_(?:rise|fall)\s*\(\s*[\w.]+\s*\)\s*\{\s*values\s*\(\s*")([^"]*)("\s*\)\s*;)')


def tree_path_groups(text):
    """Each clock tree path group of the view: kind, start and end of its text."""
    groups = []
    for match in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", text):
        heads = list(re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[:match.start()]))
        if not heads:
            raise ValueError("a clock tree path stands outside a timing group")
        open_brace = heads[-1].end() - 1
        depth = 0
        for index in range(open_brace, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    groups.append((match.group(1), open_brace, index + 1))
                    break
        else:
            raise ValueError("a clock tree path group has no end")
    return groups


def tables(text):
    """The rise and fall value rows of one group, in order."""
    found = TABLE.findall(text)
    if len(found) != 2:
        raise ValueError(f"a clock tree path group holds {len(found)} tables, not a rise and a fall")
    return [[float(value) for value in row.split(",")] for _, row, _ in found]


def mean_view(text):
    groups = tree_path_groups(text)
    kinds = sorted(kind for kind, _, _ in groups)
    if kinds != ["max", "min"]:
        raise ValueError(f"the view has clock tree paths {kinds or 'none'}, not one min and one max")
    rows = {kind: tables(text[start:end]) for kind, start, end in groups}
    means = [[(low + high) / 2 for low, high in zip(low_row, high_row)]
             for low_row, high_row in zip(rows["min"], rows["max"])]
    if any(len(mean) != len(row) for mean, row in zip(means, rows["min"])):
        raise ValueError("the min and max clock tree paths have tables of different sizes")

    # Replace from the end, so that earlier offsets stay valid
    for kind, start, end in sorted(groups, key=lambda group: group[1], reverse=True):
        rows_left = iter(means)
        group = TABLE.sub(lambda match: match.group(1) + ",".join(f"{value:.2f}" for value in next(rows_left))
                          + match.group(3), text[start:end])
        text = text[:start] + group + text[end:]
    first = means[0][0]
    return text, rows["min"][0][0], rows["max"][0][0], first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="partition timing view (Liberty)")
    parser.add_argument("out", help="the copy to write")
    args = parser.parse_args()
    try:
        with open(args.view) as handle:
            text, low, high, mean = mean_view(handle.read())
    except (OSError, ValueError) as error:
        print(f"mean clock tree: {args.view}: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"mean clock tree: {args.out}, clock tree path {low:.1f} to {high:.1f} ps, both now {mean:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
