import pathlib
import re

INTERFACE_PAGE = pathlib.Path(__file__).resolve().parent.parent / "doc" / "interface.rst"


def ports(page=INTERFACE_PAGE):
    """Rows of the Ports table on the interface page, in table order."""
    lines = pathlib.Path(page).read_text().splitlines()
    start = lines.index("Ports")
    borders = [i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i])]
    if len(borders) < 3:
        raise SystemExit(f"{page}: no Ports table found")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        return [line[begin:end if index < len(spans) - 1 else None].strip() for index, (begin, end) in enumerate(spans)]

    header = [cell.lower() for cell in cells(lines[borders[0] + 1])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        row = dict(zip(header, cells(line)))
        if not row.get("port"):
            raise SystemExit(f"{page}: unparsed line in the Ports table: {line!r}")
        rows.append({"name": row["port"], "direction": row["dir"], "width": int(row["width"]), "edge": row["edge"]})
    return rows


def bits(port):
    """Terminal names of one port, bit 0 first."""
    if port["width"] == 1:
        return [port["name"]]
    return [f"{port['name']}[{bit}]" for bit in range(port["width"])]
