# Lane block RAM placement

# Place the six cache blocks in one EBR row before placement. The static
# placer of nextpnr-ecp5 0.11.1 does not remove the overlap of six block RAMs
# with common address nets, and runs on without end.
SITES = ["X44/Y22/EBR2", "X46/Y22/EBR3", "X49/Y22/EBR0",
         "X51/Y22/EBR1", "X53/Y22/EBR2", "X55/Y22/EBR3"]

# Name the cells, because iterating ctx.cells fails in this nextpnr build.
for block, site in enumerate(SITES):
    name = f"cache.gen_block[{block}].ebr"
    if name not in ctx.cells or ctx.cells[name].type != "PDPW16KD":
        raise RuntimeError(f"ooc_ebr: no PDPW16KD cell {name}")
    ctx.cells[name].setAttr("BEL", site)
    print(f"ooc_ebr: {name} -> {site}")
