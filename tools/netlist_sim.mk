# Gate-level simulation of a routed netlist with the kit's cell models. The models' specify blocks are left
# out, so the netlist runs at zero delay and starts from X.
NETLIST_SIM = poppy sim -nospecify --seed 1 --threads 4 --build-threads 4
