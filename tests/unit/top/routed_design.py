# Routed report of a made-up card

# One capturing register for every path of the clock plan, as (launch, capture, cell, port)
CROSSINGS = [
    ("rx_clk", "eng_clk", "link.receive.flit_fifo.write_to_read.metastable_TRELLIS_FF_Q", "M"),
    ("eng_clk", "rx_clk", "link.receive.flit_fifo.read_to_write.metastable_TRELLIS_FF_Q", "M"),
    ("rx_clk", "eng_clk", "link.receive.time_crossing.sync.metastable_TRELLIS_FF_Q", "M"),
    ("rx_clk", "eng_clk", "link.receive.credit_crossing.sync.metastable_TRELLIS_FF_Q", "M"),
    ("rx_clk", "eng_clk", "link.receive.error_crossing.sync.metastable_TRELLIS_FF_Q", "M"),
    ("rx_clk", "eng_clk", "link.receive.tick_sync.metastable_TRELLIS_FF_Q", "M"),
    ("rx_clk", "eng_clk", "link.receive.status_crossing.destination_value_TRELLIS_FF_Q", "M"),
    ("eng_clk", "rx_clk", "link.receive.status_crossing.to_source.metastable_TRELLIS_FF_Q", "M"),
    ("eng_clk", "rx_clk", "link.receive.hold_sync.metastable_TRELLIS_FF_Q", "M"),
    ("eng_clk", "rx_clk", "link.rx_card_reset.pending_metastable_TRELLIS_FF_Q", "LSR"),
    ("eng_clk", "tx_clk", "link_clocks.tx_reset_crossing.destination_reset_TRELLIS_FF_Q", "LSR"),
    ("rx_clk", "eng_clk", "link.rx_card_reset.to_source.metastable_TRELLIS_FF_Q", "M"),
    ("tx_clk", "eng_clk", "link.tx_card_reset.to_source.metastable_TRELLIS_FF_Q", "M"),
    ("eng_clk", "<async>", "link_clocks.rx_divider", "RST"),
    ("rx_clk", "tx_clk", "link.transmit.event_fifo.write_to_read.metastable_TRELLIS_FF_Q", "M"),
    ("tx_clk", "rx_clk", "link.transmit.event_fifo.read_to_write.metastable_TRELLIS_FF_Q", "M"),
    ("rx_clk", "tx_clk", "link.transmit.receive_state_sync.metastable_TRELLIS_FF_Q", "M"),
    ("tx_clk", "rx_clk", "link.transmit.answers_crossing.sync.metastable_TRELLIS_FF_Q", "M"),
    ("tx_clk", "rx_clk", "link.transmit.time_base_crossing.sync.metastable_TRELLIS_FF_Q", "M"),
    ("eng_clk", "tx_clk", "link.transmit.answer_fifo.write_to_read.metastable_TRELLIS_FF_Q", "M"),
    ("tx_clk", "eng_clk", "link.transmit.answer_fifo.read_to_write.metastable_TRELLIS_FF_Q", "M"),
    ("eng_clk", "tx_clk", "link.transmit.response_credit_crossing.sync.metastable_TRELLIS_FF_Q", "M"),
    ("tx_clk", "eng_clk", "link.transmit.status_crossing.destination_value_TRELLIS_FF_Q", "M"),
    ("eng_clk", "tx_clk", "link.transmit.status_crossing.to_source.metastable_TRELLIS_FF_Q", "M"),
    ("usb_clk", "eng_clk", "link_crossing.sync.metastable_TRELLIS_FF_Q", "M"),
    ("eng_clk", "sdram_clk", "memory.core.device[0].port.commands.write_to_read.metastable_TRELLIS_FF_Q", "M"),
    ("sdram_clk", "eng_clk", "memory.core.device[0].port.commands.read_to_write.metastable_TRELLIS_FF_Q", "M"),
    ("sdram_clk", "eng_clk", "memory.core.device[0].port.returns.write_to_read.metastable_TRELLIS_FF_Q", "M"),
    ("eng_clk", "sdram_clk", "memory.core.device[0].port.returns.read_to_write.metastable_TRELLIS_FF_Q", "M"),
    ("sdram_clk", "eng_clk", "memory.core.device[0].port.close_to_engine.metastable_TRELLIS_FF_Q", "M"),
    ("eng_clk", "sdram_clk", "memory.core.device[0].port.acknowledge_to_sdram.metastable_TRELLIS_FF_Q", "M"),
    ("usb_clk", "sdram_clk", "sdram_crossing.sync.metastable_TRELLIS_FF_Q", "M"),
    ("sdram_clk", "usb_clk", "training_sync.metastable_TRELLIS_FF_Q", "M"),
    ("usb_clk", "sdram_clk", "training_sync.to_source.metastable_TRELLIS_FF_Q", "M"),
    ("eng_clk", "usb_clk", "status_sync.metastable_TRELLIS_FF_Q", "M"),
    ("sdram_clk", "usb_clk", "status_sync.metastable_TRELLIS_FF_Q_1", "M"),
    ("osc_clk", "usb_clk", "status_sync.metastable_TRELLIS_FF_Q_2", "M"),
    ("usb_clk", "osc_clk", "monitor.request_sync.metastable_TRELLIS_FF_Q", "M"),
    ("osc_clk", "usb_clk", "bus.clear_sync.metastable_TRELLIS_FF_Q", "M"),
    ("usb_clkout", "osc_clk", "monitor.reference_sync.metastable_TRELLIS_FF_Q", "M"),
    ("osc_clk", "usb_clk", "card_to_usb.metastable_TRELLIS_FF_Q", "LSR"),
    ("osc_clk", "eng_clk", "card_to_eng.stable_TRELLIS_FF_Q", "LSR"),
    ("osc_clk", "sdram_clk", "card_to_sdram.metastable_TRELLIS_FF_Q", "LSR"),
    ("eng_clk", "rx_clk", "traces.receive.freeze_sync.metastable_TRELLIS_FF_Q", "M"),
    ("eng_clk", "tx_clk", "traces.transmit.freeze_sync.metastable_TRELLIS_FF_Q", "M"),
    ("rx_clk", "eng_clk", "traces.stopped_sync.metastable_TRELLIS_FF_Q", "M"),
    ("tx_clk", "eng_clk", "traces.stopped_sync.metastable_TRELLIS_FF_Q_1", "M"),
    ("eng_clk", "usb_clk", "traces.frozen_sync.metastable_TRELLIS_FF_Q", "M"),
    ("rx_clk", "usb_clk", "traces.receive.position_crossing.sync.metastable_TRELLIS_FF_Q", "M"),
    ("tx_clk", "usb_clk", "traces.transmit.filled_sync.metastable_TRELLIS_FF_Q", "M"),
    ("usb_clk", "eng_clk", "registers.seed_TRELLIS_FF_Q", "CE"),
    ("eng_clk", "usb_clk", "bus.read_sample_TRELLIS_FF_Q", "M"),
]


def event(clock):
    if clock == "<async>":
        return clock
    if clock == "usb_clkout":
        return "posedge usb_clkout$TRELLIS_IO_IN"
    return "posedge $glbnet$" + clock


def report(delay=1.5, extra=(), without=()):
    """A report with every crossing at the given delay, save the cells left out, the lanes and one
    path in each clock."""
    nets = []
    for launch, capture, cell, port in list(CROSSINGS) + list(extra):
        if cell in without:
            continue
        nets.append({"driver": "source_TRELLIS_FF_Q", "port": "Q", "net": cell + "_in", "event": event(launch),
                     "endpoints": [{"cell": cell, "port": port, "delay": [delay / 2, delay], "event": event(capture)}]})
    for clock in ("usb_clk", "eng_clk", "sdram_clk", "rx_clk", "tx_clk", "osc_clk", "usb_clkout"):
        nets.append({"driver": f"{clock}_a", "port": "Q", "net": f"{clock}_net", "event": event(clock),
                     "endpoints": [{"cell": f"{clock}_b", "port": "DI", "delay": [0.6, 2.0], "event": event(clock)}]})
    for lane in range(16):
        pad = f"rx_lane[{lane}]$tr_io$IOL"
        nets.append({"driver": pad, "port": "INDD", "net": f"rx_lane[{lane}]$TRELLIS_IO_IN", "event": event("rx_clk"),
                     "endpoints": [{"cell": pad, "port": "DI", "delay": [0.6, 0.6], "event": event("rx_clk")}]})
        for bit in range(4):
            nets.append({"driver": pad, "port": f"RXDATA{bit}", "net": f"rx_nibble_{lane}_{bit}", "event": event("rx_clk"),
                         "endpoints": [{"cell": f"link.receive.align.history_{lane}_{bit}", "port": "M",
                                        "delay": [1.4, 1.4], "event": event("rx_clk")}]})
            nets.append({"driver": f"link.transmit.lane_nibbles_{lane}_{bit}", "port": "Q", "net": f"tx_nibble_{lane}_{bit}",
                         "event": event("tx_clk"),
                         "endpoints": [{"cell": f"tx_lane[{lane}]$tr_io$IOL", "port": f"TXDATA{bit}",
                                        "delay": [1.1, 1.2], "event": event("tx_clk")}]})
    return {"critical_paths": [], "detailed_net_timings": nets, "fmax": {}, "utilization": {}}


def nets(lock_delay=3.0):
    lanes = [{"pad": f"rx_lane[{lane}]$tr_io", "direction": "in", "delay": 0.05} for lane in range(16)]
    lanes += [{"pad": f"tx_lane[{lane}]$tr_io", "direction": "out", "delay": 0.1} for lane in range(16)]
    pads = [f"usb_d[{bit}]" for bit in range(8)] + ["usb_rxf_n", "usb_txe_n"]
    usb_inputs = [{"pad": f"{pad}$tr_io", "cell": f"{pad}$tr_io$IOL", "type": "SIOLOGIC", "port": "PADDI",
                   "register": f"usb.sample[{index}]", "delay": 0.05} for index, pad in enumerate(pads)]
    return {"lanes": lanes, "lock": [["monitor.lock_sync.metastable_TRELLIS_FF_Q", lock_delay]],
            "usb_inputs": usb_inputs}


def usb_input_in_fabric(nets, pad="usb_d[3]"):
    """Move one USB input's register out of its I/O cell into a fabric flip-flop."""
    for sink in nets["usb_inputs"]:
        if sink["pad"] == pad + "$tr_io":
            sink.update({"cell": "usb.data_in_TRELLIS_FF_Q_3", "type": "TRELLIS_FF", "port": "DI", "register": None})
    return nets


def shared_input(report, first, second, delays, cell="log.read_index_TRELLIS_FF_Q", capture="eng_clk"):
    """Add a register input reached from two clocks, written as nextpnr writes it: two entries,
    and only the first entry's launch clock named on the net."""
    report["detailed_net_timings"].append({
        "driver": cell + "_DI_LUT4_Z", "port": "F", "net": cell + "_DI", "event": event(first),
        "endpoints": [{"cell": cell, "port": "DI", "delay": [delay / 2, delay], "event": event(capture)}
                      for delay in delays]})
    return report


def netlist(cell="log.read_index_TRELLIS_FF_Q", clocks=("eng_clk", "usb_clk"), capture="eng_clk"):
    """A routed netlist holding one register whose LUT takes a register of each given clock."""
    cells, netnames = {}, {}
    bit = 10

    def net(name):
        nonlocal bit
        bit += 1
        netnames[name] = {"bits": [bit]}
        return bit

    clock_bits = {clock: net("$glbnet$" + clock) for clock in set(clocks) | {capture}}
    lut = {"type": "TRELLIS_COMB", "port_directions": {"A": "input", "B": "input", "C": "input", "F": "output"},
           "connections": {"F": [net(cell + "_DI")]}}
    for index, clock in enumerate(clocks):
        source = f"source_{index}_TRELLIS_FF_Q"
        cells[source] = {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "Q": "output"},
                         "connections": {"CLK": [clock_bits[clock]], "Q": [net(source + "_Q")]}}
        lut["connections"]["ABC"[index]] = cells[source]["connections"]["Q"]
    cells[cell + "_DI_LUT4_Z"] = lut
    cells[cell] = {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                   "connections": {"CLK": [clock_bits[capture]], "DI": lut["connections"]["F"], "Q": [net(cell + "_Q")]}}
    return {"modules": {"top": {"cells": cells, "netnames": netnames}}}
