# buffers that placement and repair add carry no supply connection until the final report connects them
global_connect
