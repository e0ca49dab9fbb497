# repair at global route adds its buffers unconnected to the supplies
global_connect
