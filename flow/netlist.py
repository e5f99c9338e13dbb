# Net helpers shared by the nextpnr scripts, which read this file with exec.


# The bindings hand out bare iterators, so they are copied into lists once.
def users_of(net):
    found = []
    for user in net.users:
        found.append(user)
    return found


def pin_user(net, cell_name, port):
    for user in users_of(net):
        if user.cell.name == cell_name and user.port == port:
            return user
    return None


def pin_delay(net, cell_name, port):
    user = pin_user(net, cell_name, port)
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)) if user is not None else 0.0
