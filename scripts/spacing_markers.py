"""Counts the metal spacing deck's markers by rule in its KLayout report database.
Exits 1 on any marker and 2 when the report is missing or can't be read."""
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def count(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path} is no KLayout report database")
    rules = [category.findtext("name") for category in root.findall("categories/category")]
    counts = Counter({rule: 0 for rule in rules})
    for item in root.findall("items/item"):
        rule = item.findtext("category").strip("'")
        if rule not in counts:
            raise ValueError(f"{path} has a marker of an unknown rule {rule}")
        counts[rule] += 1
    return rules, counts


def main():
    path = sys.argv[1]
    try:
        rules, counts = count(path)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"metal spacing: cannot read {path}: {error}")
        return 2
    if not rules:
        print(f"metal spacing: {path} has no rule")
        return 2
    for rule in rules:
        print(f"{rule:12s} {counts[rule]}")
    total = sum(counts.values())
    print(f"metal spacing: {total} markers in {path}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
