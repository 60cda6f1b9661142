# Routed delays of the nets that the timing report leaves out

import json
import os

# Take the lane pads and the PLL lock outputs, because no clock launches them and nextpnr's
# report lists only paths that start at a register
LANES = ("rx_lane[", "tx_lane[", "rx_fclk", "tx_fclk")

lanes = []
lock = []
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_IO" and name.startswith(LANES):
        for port_name, port in cell.ports:
            net = port.net
            if net is None or str(port_name) not in ("O", "IOLDO"):
                continue
            if str(port_name) == "O":
                for user in net.users:
                    delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
                    lanes.append({"pad": name, "direction": "in", "net": net.name, "to": user.cell.name,
                                  "port": str(user.port), "delay": delay})
            else:
                driver = net.driver
                for user in net.users:
                    if user.cell.name != name:
                        continue
                    delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
                    lanes.append({"pad": name, "direction": "out", "net": net.name, "from": driver.cell.name,
                                  "port": str(driver.port), "delay": delay})
    if cell.type == "EHXPLLL":
        for port_name, port in cell.ports:
            if str(port_name) == "LOCK" and port.net is not None:
                for user in port.net.users:
                    lock.append([user.cell.name, ctx.getDelayNS(ctx.getNetinfoRouteDelay(port.net, user))])

# Name the register that each USB input pad feeds, to show whether it sits in the pad's I/O cell
USB_INPUTS = ("usb_d[", "usb_rxf_n", "usb_txe_n")
usb_inputs = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO" or not name.startswith(USB_INPUTS):
        continue
    for port_name, port in cell.ports:
        if str(port_name) != "O" or port.net is None:
            continue
        for user in port.net.users:
            register = None
            for user_port, connection in user.cell.ports:
                if str(user_port) == "INFF" and connection.net is not None:
                    register = connection.net.name
            usb_inputs.append({"pad": name, "cell": user.cell.name, "type": user.cell.type, "port": str(user.port),
                               "register": register,
                               "delay": ctx.getDelayNS(ctx.getNetinfoRouteDelay(port.net, user))})

output = os.environ.get("ROUTED_NETS", "nets.json")
with open(output, "w") as handle:
    json.dump({"lanes": lanes, "lock": lock, "usb_inputs": usb_inputs}, handle, indent=1)
print(f"routed_nets: {len(lanes)} pad nets, {len(lock)} lock sinks and {len(usb_inputs)} USB input sinks written to {output}")
