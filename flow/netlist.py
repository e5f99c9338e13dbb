# Net helpers shared by the nextpnr scripts, which read this file with exec.

CONSTANTS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")  # not timed; their route delays are meaningless


# The bindings hand out bare iterators, so they are copied into lists once.
def users_of(net):
    found = []
    for user in net.users:
        found.append(user)
    return found


# Each net's users by cell and pin, built on first use, because the bindings only list them and a
# search per pin is quadratic on high-fanout nets.
user_tables = {}


def pin_user(net, cell_name, port):
    table = user_tables.get(net.name)
    if table is None:
        table = {(user.cell.name, user.port): user for user in users_of(net)}
        user_tables[net.name] = table
    return table.get((cell_name, port))


def pin_delay(net, cell_name, port):
    user = pin_user(net, cell_name, port)
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)) if user is not None else 0.0
