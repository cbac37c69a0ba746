# Signal routing allowed up to TopMetal1
set_routing_layers -signal Metal2-TopMetal1
