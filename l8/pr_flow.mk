# Flow settings of the recovered derivative
