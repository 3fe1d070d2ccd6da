ARC_FROM=hresetn ARC_TO=hreadyout
