# ============================================================================
# unit_miter.py : miter of one unit, RTL against a mutant copy
# ============================================================================

import os
import sys

from pyosys import libyosys as ys

ICG = "\\ICGx1_ASAP7_75t_R"
SRAMS = ("\\fakeram_256x128", "\\fakeram7_128x64", "\\fakeram7_64x256", "\\fakeram7_256x34")
FLOPS = ("$dff", "$adff")


def fail(message):
    print(f"FAIL unit_miter: {message}", file=sys.stderr)
    sys.exit(1)


def name(text):
    return ys.IdString(text)


def port(cell, pin):
    return cell.getPort(name(pin))


def new_wire(module, label, width):
    return module.addWire(name(f"\\{label}"), width)


def flat(text):
    return text.lstrip("\\").replace(".", "_").replace("[", "_").replace("]", "")


# ----------------------------------------------------------------------------
# Clock gates as enables
# ----------------------------------------------------------------------------

# Each gated flop is clocked by clk again and keeps its value unless the
# gate's ENA or SE is high at the edge. The latch of the cell holds exactly
# that value while clk is high, so the flop sees the same edges.
def gates_to_enables(module, clock):
    gates = [cell for cell in module.cells_.values() if cell.type.str() == ICG]
    flops = [cell for cell in module.cells_.values() if cell.type.str() in FLOPS]
    loose = [cell.name.str() for cell in module.cells_.values()
             if cell.type.str().startswith("$") and cell.is_builtin_ff() and cell.type.str() not in FLOPS]
    if loose:
        fail(f"flop types other than {', '.join(FLOPS)}: {', '.join(loose[:5])}")

    converted = 0
    for gate in gates:
        if port(gate, "\\CLK") != clock:
            fail(f"{gate.name.str()} is not clocked by clk")
        gated = port(gate, "\\GCLK")
        label = flat(gate.name.str())
        enable = new_wire(module, f"{label}_enable", 1)
        module.addOr(name(f"${label}_enable_or"), port(gate, "\\ENA"), port(gate, "\\SE"), ys.SigSpec(enable))
        for flop in flops:
            if port(flop, "\\CLK") != gated:
                continue
            width = flop.getParam(name("\\WIDTH")).as_int()
            data = new_wire(module, f"{flat(flop.name.str())}_gated_d", width)
            module.addMux(name(f"${flat(flop.name.str())}_gated_mux"), port(flop, "\\Q"), port(flop, "\\D"),
                          ys.SigSpec(enable), ys.SigSpec(data))
            flop.setPort(name("\\D"), ys.SigSpec(data))
            flop.setPort(name("\\CLK"), clock)
            converted += 1
        module.remove(gate)

    for flop in flops:
        if port(flop, "\\CLK") != clock:
            fail(f"{flop.name.str()} is clocked by neither clk nor a clock gate")
    return len(gates), converted


# ----------------------------------------------------------------------------
# SRAM pins as ports
# ----------------------------------------------------------------------------

# Read data becomes an input that both copies share, and every other pin
# but clk an output that the miter compares.
def srams_to_ports(module, clock):
    srams = [cell for cell in module.cells_.values() if cell.type.str() in SRAMS]
    for sram in srams:
        label = "sram_" + flat(sram.name.str())
        for pin, signal in list(sram.connections().items()):
            pin_name = pin.str()
            if pin_name == "\\clk":
                if signal != clock:
                    fail(f"{sram.name.str()} is not clocked by clk")
                continue
            wire = new_wire(module, f"{label}_{pin_name.lstrip(chr(92))}", signal.size())
            if pin_name == "\\rd_out":
                wire.port_input = True
                module.connect(signal, ys.SigSpec(wire))
            else:
                wire.port_output = True
                module.connect(ys.SigSpec(wire), signal)
        module.remove(sram)
    module.fixup_ports()
    return len(srams)


# ----------------------------------------------------------------------------
# One side
# ----------------------------------------------------------------------------

def build_side(side, files, include, unit, defines, cells, out, assume):
    design = ys.Design()
    options = " ".join(f"-D {define}" for define in defines)
    ys.run_pass(f"read_slang -I {include} {options} --top {unit} {' '.join(files)} {cells}", design)
    ys.run_pass(f"hierarchy -top {unit}", design)
    ys.run_pass("proc", design)
    ys.run_pass("flatten", design)
    # The RTL's assertions, its interface rules among them, can bound the
    # inputs. They are kept in the golden copy alone, so they never excuse
    # the mutant's own behaviour.
    if side == "gold" and assume:
        ys.run_pass("chformal -assert2assume", design)
    else:
        ys.run_pass("chformal -remove", design)
    ys.run_pass("opt_clean -purge", design)

    # A modelled SRAM becomes flops here, so that it starts from zeros too
    ys.run_pass("memory_map", design)
    ys.run_pass("opt_clean -purge", design)

    module = design.top_module()
    clock = ys.SigSpec(module.wire(name("\\clk")))
    gates, converted = gates_to_enables(module, clock)
    srams = srams_to_ports(module, clock)
    print(f"{side}: {gates} clock gates over {converted} flops as enables, {srams} SRAMs cut at their pins")

    ys.run_pass("opt_clean -purge", design)
    ys.run_pass("setundef -zero -init", design)
    ys.run_pass(f"rename {unit} {side}", design)
    ys.run_pass("delete =A:blackbox", design)
    ys.run_pass(f"write_rtlil {out}", design)


# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

folder = os.environ["MITER_DIR"]
unit = os.environ["MITER_UNIT"]
defines = os.environ.get("MITER_DEFINES", "").split()
cells = os.environ["MITER_CELLS"]
assume = os.environ.get("MITER_ASSUME") == "1"

for side in ("gold", "gate"):
    files = os.environ[f"MITER_{side.upper()}_FILES"].split()
    include = os.environ[f"MITER_{side.upper()}_INCLUDE"]
    build_side(side, files, include, unit, defines, cells, f"{folder}/{side}.il", assume)

design = ys.Design()
ys.run_pass(f"read_rtlil {folder}/gold.il", design)
ys.run_pass(f"read_rtlil {folder}/gate.il", design)
ys.run_pass("miter -equiv -flatten -make_assert gold gate miter", design)
ys.run_pass("hierarchy -top miter", design)
ys.run_pass("check -assert", design)
ys.run_pass("stat", design)
ys.run_pass("select -count t:$assume", design)
ys.run_pass(f"write_rtlil {folder}/miter.il", design)
