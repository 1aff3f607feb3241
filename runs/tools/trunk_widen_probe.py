# Trunk widening probe
#
# Usage: openroad -python -exit runs/tools/trunk_widen_probe.py IN.odb OUT.odb TRUNK_NETS.txt IN.def
# Writes each listed net's wire again with the clock_trunk rule on every
# path, so that the detailed router's pin-access tapers come out at the
# rule's width. It made run t, a failed attempt (runs/route.rst), and the
# flow does not use it. flow/trunk_list.tcl (then in runs/tools) wrote the
# list and DEF; flow/trunk_width.py grew out of it.

import re
import sys

import odb
from openroad import Design, Tech

source, target, names_file, def_file = sys.argv[1:5]

# Read the patches of each net from the DEF, in the wire's order. The
# binding's dbWireDecoder.getRect takes output arguments, so it cannot
# read them from the database.
def_patches = {}
current = None
in_nets = False
for line in open(def_file):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets and line.startswith("    - "):
        current = line.split()[1]
        def_patches[current] = []
    if in_nets and current is not None:
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line):
            def_patches[current].append(tuple(int(value) for value in rect))

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
rule = block.findNonDefaultRule("clock_trunk")
if rule is None:
    sys.exit("no clock_trunk rule in the database")
D = odb.dbWireDecoder


def layer_rule(layer):
    return rule.getLayerRule(layer)


# Read each wire, then write it again with the rule on every path
rewritten = 0
patches = 0
for name in open(names_file).read().split():
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"{name}: no routed net")
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    patches_of_net = 0
    opcode = decoder.next()
    while opcode != D.END_DECODE:
        index = decoder.getJunctionId()
        if opcode == D.PATH:
            steps.append(("path", index, decoder.getLayer(), decoder.getWireType()))
        elif opcode == D.JUNCTION:
            steps.append(("junction", index, decoder.getJunctionValue(), decoder.getWireType(), decoder.getLayer()))
        elif opcode == D.SHORT:
            steps.append(("short", index, decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()))
        elif opcode == D.VWIRE:
            steps.append(("vwire", index, decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()))
        elif opcode == D.POINT:
            steps.append(("point", index, decoder.getPoint()))
        elif opcode == D.POINT_EXT:
            steps.append(("point", index, decoder.getPoint_ext()))
        elif opcode == D.VIA:
            steps.append(("via", index, decoder.getVia()))
        elif opcode == D.TECH_VIA:
            steps.append(("tech_via", index, decoder.getTechVia()))
        elif opcode == D.RECT:
            steps.append(("rect", index, def_patches[name][patches_of_net]))
            patches_of_net += 1
            patches += 1
        elif opcode == D.ITERM:
            steps.append(("iterm", index, decoder.getITerm()))
        elif opcode == D.BTERM:
            steps.append(("bterm", index, decoder.getBTerm()))
        elif opcode != D.RULE:
            sys.exit(f"{name}: opcode {opcode} not handled")
        opcode = decoder.next()
    if patches_of_net != len(def_patches[name]):
        sys.exit(f"{name}: {patches_of_net} patches in the wire, {len(def_patches[name])} in the DEF")

    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for step in steps:
        kind = step[0]
        if kind == "path":
            layer = step[2]
            if layer_rule(layer) is None:
                encoder.newPath(layer, step[3])
            else:
                encoder.newPath(layer, step[3], layer_rule(layer))
        elif kind == "junction":
            if layer_rule(step[4]) is None:
                encoder.newPath(junctions[step[2]], step[3])
            else:
                encoder.newPath(junctions[step[2]], step[3], layer_rule(step[4]))
        elif kind == "short":
            encoder.newPathShort(junctions[step[2]], step[3], step[4])
        elif kind == "vwire":
            encoder.newPathVirtualWire(junctions[step[2]], step[3], step[4])
        elif kind == "point":
            junctions[step[1]] = encoder.addPoint(*step[2])
        elif kind == "via":
            junctions[step[1]] = encoder.addVia(step[2])
        elif kind == "tech_via":
            junctions[step[1]] = encoder.addTechVia(step[2])
        elif kind == "rect":
            encoder.addRect(*step[2])
        elif kind == "iterm":
            encoder.addITerm(step[2])
        elif kind == "bterm":
            encoder.addBTerm(step[2])
    encoder.end()
    rewritten += 1

print(f"{rewritten} trunk nets rewritten with {patches} patches")
odb.write_db(block.getDataBase(), target)
