# Supply pins of new cells

# Connect the supply pins of buffers and resized cells, which the placer and
# resizer leave open
global_connect
